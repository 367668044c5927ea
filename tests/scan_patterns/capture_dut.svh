// Block under test and its pins, shared by the RTL and the netlist testbench

  localparam int CHAINS = 16;
  localparam int INPUT_LINES = 21;

  logic         clk;
  logic         pclk;
  logic         tck;
  logic         rst_n;
  logic         presetn;
  logic         trst_n;
  logic         scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic         req_valid;
  logic [2:0]   req_stream;
  logic [7:0]   req_lane_mask;
  logic [255:0] req_index;
  logic         ret_ready;
  logic         l2_arready;
  logic         l2_rvalid;
  logic [255:0] l2_rdata;
  logic [7:0]   l2_rid;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         tms;
  logic         tdi;

  wire          tdo;
  wire          req_ready;
  wire          ret_valid;
  wire          ret_last;
  wire  [7:0]   ret_lane_mask;
  wire  [7:0]   ret_error;
  wire  [255:0] ret_data;
  wire          l2_arvalid;
  wire  [39:0]  l2_araddr;
  wire  [7:0]   l2_arid;
  wire  [7:0]   l2_arlen;
  wire  [2:0]   l2_arsize;
  wire  [1:0]   l2_arburst;
  wire  [3:0]   l2_arcache;
  wire  [2:0]   l2_arprot;
  wire          l2_rready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Capture settings of the pattern
  logic         capture_pclk;
  logic         capture_rst_n;
  logic         capture_presetn;
  logic [255:0] inputs [INPUT_LINES];

  // Wrapper instruction for patterns under a WP instruction (+ir_wir and +wir, most
  // significant bit first)
  string        ir_wir_code;
  string        wir_code;
  bit           wrapper_mode = 1'b0;

  maritsa_vaf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_stream    (req_stream),
    .req_lane_mask (req_lane_mask),
    .req_index     (req_index),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_last      (ret_last),
    .ret_lane_mask (ret_lane_mask),
    .ret_error     (ret_error),
    .ret_data      (ret_data),
    .l2_arvalid    (l2_arvalid),
    .l2_arready    (l2_arready),
    .l2_araddr     (l2_araddr),
    .l2_arid       (l2_arid),
    .l2_arlen      (l2_arlen),
    .l2_arsize     (l2_arsize),
    .l2_arburst    (l2_arburst),
    .l2_arcache    (l2_arcache),
    .l2_arprot     (l2_arprot),
    .l2_rvalid     (l2_rvalid),
    .l2_rready     (l2_rready),
    .l2_rdata      (l2_rdata),
    .l2_rid        (l2_rid),
    .l2_rresp      (l2_rresp),
    .l2_rlast      (l2_rlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pins of a pattern, in the order of its inputs file
  task automatic apply_inputs(input string file);
    for (int line = 0; line < INPUT_LINES; line++) begin
      inputs[line] = 'x;
    end
    $readmemh(file, inputs);
    for (int line = 0; line < INPUT_LINES; line++) begin
      if ($isunknown(inputs[line])) begin
        $fatal(1, "scan_patterns: line %0d of %s is missing", line + 1, file);
      end
    end
    capture_pclk = inputs[0][0];
    capture_rst_n = inputs[1][0];
    capture_presetn = inputs[2][0];
    req_valid = inputs[3][0];
    req_stream = inputs[4][2:0];
    req_lane_mask = inputs[5][7:0];
    req_index = inputs[6];
    ret_ready = inputs[7][0];
    l2_arready = inputs[8][0];
    l2_rvalid = inputs[9][0];
    l2_rdata = inputs[10];
    l2_rid = inputs[11][7:0];
    l2_rresp = inputs[12][1:0];
    l2_rlast = inputs[13][0];
    apb_psel = inputs[14][0];
    apb_penable = inputs[15][0];
    apb_pwrite = inputs[16][0];
    apb_paddr = inputs[17][11:0];
    apb_pwdata = inputs[18][31:0];
    tms = inputs[19][0];
    tdi = inputs[20][0];
    if (wrapper_mode) begin
      tms = 1'b0;
    end
  endtask

  // TAP cycles for the wrapper instruction. The TAP then rests in Run-Test/Idle, so tms
  // stays low in every pattern.
  task automatic tap_cycle(input bit mode, input bit data, output logic seen);
    tms = mode;
    tdi = data;
    #5;
    seen = tdo;
    tck = 1'b1;
    #10;
    tck = 1'b0;
    #5;
  endtask

  // From Run-Test/Idle through one IR or DR scan and back; seen holds TDO, first bit at 0
  task automatic tap_scan(input bit instruction, input string code, output string seen);
    logic out;
    tap_cycle(1'b1, 1'b0, out);
    if (instruction) begin
      tap_cycle(1'b1, 1'b0, out);
    end
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    seen = "";
    for (int i = 0; i < code.len(); i++) begin
      tap_cycle(i == code.len() - 1, code[code.len() - 1 - i] == "1", out);
      seen = {seen, out === 1'b1 ? "1" : out === 1'b0 ? "0" : "x"};
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // Loads the WIR from Test-Logic-Reset and reads it back through a second scan
  task automatic enter_wrapper_instruction();
    string seen;
    string expected;
    logic out;
    if (!$value$plusargs("ir_wir=%s", ir_wir_code) || !$value$plusargs("wir=%s", wir_code)) begin
      $fatal(1, "scan_patterns: +ir_wir and +wir are needed together");
    end
    tck = 1'b0;
    tap_cycle(1'b0, 1'b0, out);
    tap_scan(1'b1, ir_wir_code, seen);
    tap_scan(1'b0, wir_code, seen);
    tap_scan(1'b0, wir_code, seen);
    expected = "";
    for (int i = 0; i < wir_code.len(); i++) begin
      expected = {expected, wir_code.substr(wir_code.len() - 1 - i, wir_code.len() - 1 - i)};
    end
    if (seen != expected) begin
      $fatal(1, "scan_patterns: the WIR returns %s (first bit first) after loading %s", seen, wir_code);
    end
    tms = 1'b0;
    $display("scan_patterns: wrapper instruction %s loaded through IR %s, the TAP rests in Run-Test/Idle", wir_code,
             ir_wir_code);
  endtask
