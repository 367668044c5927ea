// Wrapper testbench: the WS tests through the TAP and WP_EXTEST through the chains, as the CTL view gives them

`timescale 1ns / 1ps

module vaf_wrapper_tb;

  wire          clk;
  wire          pclk;
  wire          tck;
  logic         clk_run;
  logic         pclk_run;
  logic         tck_run;
  logic         running;
  logic         shift_pulse;
  logic         rst_n;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  wire          trst_n;
  wire          tms;
  wire          tdi;
  wire          tdo;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  wire          req_valid;
  wire          req_ready;
  wire  [2:0]   req_stream;
  wire  [7:0]   req_lane_mask;
  wire  [255:0] req_index;
  wire          ret_valid;
  wire          ret_ready;
  wire          ret_last;
  wire  [7:0]   ret_lane_mask;
  wire  [7:0]   ret_error;
  wire  [255:0] ret_data;
  wire          l2_arvalid;
  wire          l2_arready;
  wire  [39:0]  l2_araddr;
  wire  [7:0]   l2_arid;
  wire  [7:0]   l2_arlen;
  wire  [2:0]   l2_arsize;
  wire  [1:0]   l2_arburst;
  wire  [3:0]   l2_arcache;
  wire  [2:0]   l2_arprot;
  wire          l2_rvalid;
  wire          l2_rready;
  wire  [255:0] l2_rdata;
  wire  [7:0]   l2_rid;
  wire  [1:0]   l2_rresp;
  wire          l2_rlast;
  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [11:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Sizes, codes and the boundary cells of each port, from the CTL view
  `include "wrapper_map.svh"

  logic [WBR_LENGTH-1:0] drive;
  wire  [WBR_LENGTH-1:0] seen;

  `include "wrapper_pins.svh"

  localparam int INTEST_PATTERNS = 4;
  localparam int WP_PATTERNS = 2;

  int passed;
  int failed;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  vaf_tap_master tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // Clocks
  // They run freely, or stop low while the WP test pulses the ones its chains name.
  initial begin
    clk_run = 1'b0;
    forever #0.5 clk_run = running & ~clk_run;
  end

  initial begin
    pclk_run = 1'b0;
    forever #2.5 pclk_run = running & ~pclk_run;
  end

  initial begin
    tck_run = 1'b0;
    forever #10 tck_run = running & ~tck_run;
  end

  assign clk = clk_run | (shift_pulse & WP_SHIFT_CLK);
  assign pclk = pclk_run | (shift_pulse & WP_SHIFT_PCLK);
  assign tck = tck_run | (shift_pulse & WP_SHIFT_TCK);

  function automatic void check(string name, int wrong, string detail = "");
    if (wrong == 0) begin
      passed++;
    end else begin
      failed++;
      $error("wrapper: %s: %0d wrong%s", name, wrong, detail);
    end
  endfunction

  // Counting sequence over the cell positions: pattern k gives cell i bit k of i + 1, and
  // pattern k + bits its complement, so that any two cells differ in some pattern.
  function automatic bit [WBR_LENGTH-1:0] pattern(int number);
    int count = $clog2(WBR_LENGTH + 1);
    bit [WBR_LENGTH-1:0] value;
    for (int i = 0; i < WBR_LENGTH; i++) begin
      value[i] = ((i + 1) >> (number % count)) & 1;
    end
    return number < count ? value : ~value;
  endfunction

  // One DR scan of the WBR: captures, shifts the capture out and load in, and ends in Run-Test/Idle.
  // The bit shifted in first ends in the cell next to tdo.
  task automatic scan_wbr(input bit [WBR_LENGTH-1:0] load, output logic [WBR_LENGTH-1:0] captured);
    bit bits_in [];
    bit bits_out [];
    logic [WBR_LENGTH-1:0] value;
    bits_in = new[WBR_LENGTH];
    for (int j = 0; j < WBR_LENGTH; j++) bits_in[j] = load[WBR_LENGTH - 1 - j];
    tap.shift_dr(WBR_LENGTH, bits_in, bits_out);
    for (int j = 0; j < WBR_LENGTH; j++) value[WBR_LENGTH - 1 - j] = bits_out[j];
    captured = value;
  endtask

  // Positions of the first wrong cells, for the log
  function automatic string positions(logic [WBR_LENGTH-1:0] actual, logic [WBR_LENGTH-1:0] expected,
                                      bit [WBR_LENGTH-1:0] compared);
    string text = "";
    int shown = 0;
    for (int i = 0; i < WBR_LENGTH && shown < 8; i++) begin
      if (compared[i] && actual[i] !== expected[i]) begin
        text = {text, $sformatf(" %0d", i)};
        shown++;
      end
    end
    return shown > 0 ? {", cells", text} : "";
  endfunction

  function automatic int differences(logic [WBR_LENGTH-1:0] actual, logic [WBR_LENGTH-1:0] expected,
                                     bit [WBR_LENGTH-1:0] compared);
    int wrong = 0;
    for (int i = 0; i < WBR_LENGTH; i++) begin
      if (compared[i] && actual[i] !== expected[i]) wrong++;
    end
    return wrong;
  endfunction

  task automatic set_instruction(input bit [IR_LENGTH-1:0] code);
    logic [3:0] captured;
    tap.load_ir(4'(code), captured);
    check($sformatf("IR %b captures 01 in its low bits", code), captured[1:0] !== 2'b01);
  endtask

  // Loads the WIR and checks that it returns the code it held
  task automatic set_wrapper(input bit [WIR_LENGTH-1:0] code, input bit [WIR_LENGTH-1:0] held);
    logic [63:0] captured;
    set_instruction(IR_WIR);
    tap.data_register(WIR_LENGTH, 64'(code), captured);
    check($sformatf("WIR returns %b before %b", held, code), captured[WIR_LENGTH-1:0] !== held);
  endtask

  // One cycle of the WP test: scan_out is read before the rising edge, scan_in changes after
  // the falling one
  task automatic pulse(output logic [15:0] observed);
    #4;
    observed = scan_out;
    shift_pulse = 1'b1;
    #5;
    shift_pulse = 1'b0;
    #1;
  endtask

  // Shift through the chains that hold the WBR, loading one value for each cell and unloading
  // the cells. Every SDFH flop stores its SI and passes on its complement, so the flop at place
  // p holds what entered the chain inverted p times.
  task automatic scan_chains(input bit [WBR_LENGTH-1:0] load, output logic [WBR_LENGTH-1:0] unloaded);
    int longest = 0;
    logic [15:0] observed;
    bit [15:0] stream [$];
    logic [15:0] seen_out [$];
    for (int chain = 0; chain < CHAINS; chain++) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    for (int cycle = 0; cycle < longest; cycle++) stream.push_back('0);
    for (int i = 0; i < WBR_LENGTH; i++) begin
      stream[longest - 1 - CELL_PLACE[i]][CELL_CHAIN[i]] = load[i] ^ CELL_PLACE[i][0];
    end
    scan_en = WP_EXTEST_SHIFT;
    for (int cycle = 0; cycle < longest; cycle++) begin
      scan_in = stream[cycle];
      pulse(observed);
      seen_out.push_back(observed);
    end
    scan_in = '0;
    for (int i = 0; i < WBR_LENGTH; i++) begin
      int cycle = CHAIN_LENGTH[CELL_CHAIN[i]] - 1 - CELL_PLACE[i];
      unloaded[i] = seen_out[cycle][CELL_CHAIN[i]] ^ !cycle[0];
    end
  endtask

  task automatic core_reset(input bit level);
    if (!level) begin
      presetn = 1'b0;
      repeat (10) @(posedge pclk);
      rst_n = 1'b0;
      repeat (10) @(posedge pclk);
    end else begin
      presetn = 1'b1;
      rst_n = 1'b1;
      repeat (10) @(posedge pclk);
    end
  endtask

  initial begin
    logic [WBR_LENGTH-1:0] captured;
    bit [WBR_LENGTH-1:0] load;
    bit [WBR_LENGTH-1:0] expected;
    bit [WBR_LENGTH-1:0] compared;
    bit bits_in [];
    bit bits_out [];
    int wrong;
    int patterns;

    if (IR_LENGTH != 4) $fatal(1, "wrapper: the TAP master drives a 4-bit IR, the CTL gives %0d", IR_LENGTH);
    passed = 0;
    failed = 0;
    running = 1'b1;
    shift_pulse = 1'b0;
    scan_in = '0;
    drive = SAFE_VALUE;
    test_mode = WS_BYPASS_TEST_MODE;
    scan_en = WS_BYPASS_SCAN_EN;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Power-up
    tap.set_reset(1'b0);
    core_reset(1'b0);
    tap.set_reset(1'b1);
    core_reset(1'b1);

    // WBY under WS_BYPASS
    set_wrapper(WS_BYPASS, WS_BYPASS);
    set_instruction(IR_WDR);
    bits_in = new[16];
    foreach (bits_in[j]) bits_in[j] = j % 3 == 0;
    tap.shift_dr(16, bits_in, bits_out);
    wrong = bits_out[0] !== 1'b0;
    for (int j = WBY_LENGTH; j < 16; j++) wrong += bits_out[j] !== bits_in[j - WBY_LENGTH];
    check($sformatf("WBY of %0d bit", WBY_LENGTH), wrong);

    // WS_EXTEST
    // Input cells are loaded with the complement of what their pins then drive, so each
    // must change at Capture-DR, and output cells must show their load at the pins.
    test_mode = WS_EXTEST_TEST_MODE;
    scan_en = WS_EXTEST_SCAN_EN;
    set_wrapper(WS_EXTEST, WS_BYPASS);
    set_instruction(IR_WDR);
    patterns = 2 * $clog2(WBR_LENGTH + 1);
    for (int number = 0; number <= patterns; number++) begin
      bit [WBR_LENGTH-1:0] value;
      value = number < patterns ? pattern(number) : SAFE_VALUE;
      load = value ^ EXTEST_PIN;
      scan_wbr(load, captured);
      if (number > 0) begin
        wrong = differences(captured, expected, '1);
        check($sformatf("WS_EXTEST pattern %0d capture", number - 1), wrong, positions(captured, expected, '1));
      end
      wrong = differences(seen, load, CELL_OUTPUT);
      check($sformatf("WS_EXTEST pattern %0d outputs", number), wrong, positions(seen, load, CELL_OUTPUT));
      drive = value;
      expected = (value & EXTEST_PIN) | (load & ~EXTEST_PIN);
    end
    $display("wrapper: WS_EXTEST, %0d patterns through %0d cells", patterns, WBR_LENGTH);

    // WS_INTEST with the core held in reset
    // Input cells hold their load against the complement at the pins, and output cells take
    // the reset state of the core where the CTL gives one.
    tap.go_reset();
    repeat (4) @(posedge tck);
    core_reset(1'b0);
    test_mode = WS_INTEST_TEST_MODE;
    scan_en = WS_INTEST_SCAN_EN;
    set_wrapper(WS_INTEST, WS_BYPASS);
    set_instruction(IR_WDR);
    compared = INTEST_HOLD | RESET_KNOWN;
    for (int number = 0; number <= INTEST_PATTERNS; number++) begin
      load = number < INTEST_PATTERNS ? pattern(number / 2 + number % 2 * $clog2(WBR_LENGTH + 1)) : SAFE_VALUE;
      scan_wbr(load, captured);
      if (number > 0) begin
        wrong = differences(captured, expected, compared);
        check($sformatf("WS_INTEST pattern %0d capture", number - 1), wrong, positions(captured, expected, compared));
      end
      drive = ~load;
      expected = (load & INTEST_HOLD) | (RESET_VALUE & ~INTEST_HOLD);
    end
    $display("wrapper: WS_INTEST, %0d patterns, %0d cells compared, %0d output cells not reset",
             INTEST_PATTERNS, $countones(compared), WBR_LENGTH - $countones(compared));

    // Back to the function
    tap.go_reset();
    drive = SAFE_VALUE;
    core_reset(1'b1);

    // WP_EXTEST through the scan chains, with the clocks stopped between pulses
    set_wrapper(WP_EXTEST, WS_BYPASS);
    rst_n = WP_EXTEST_RST_N;
    presetn = WP_EXTEST_PRESETN;
    test_mode = WP_EXTEST_TEST_MODE;
    running = 1'b0;
    #30;
    for (int number = 0; number <= WP_PATTERNS; number++) begin
      bit [WBR_LENGTH-1:0] value;
      logic [15:0] observed;
      value = number < WP_PATTERNS ? pattern(1 + number * $clog2(WBR_LENGTH + 1)) : SAFE_VALUE;
      load = value ^ EXTEST_PIN;
      scan_chains(load, captured);
      if (number > 0) begin
        wrong = differences(captured, expected, '1);
        check($sformatf("WP_EXTEST pattern %0d capture", number - 1), wrong, positions(captured, expected, '1));
      end
      wrong = differences(seen, load, CELL_OUTPUT);
      check($sformatf("WP_EXTEST pattern %0d outputs", number), wrong, positions(seen, load, CELL_OUTPUT));
      drive = value;
      expected = (value & EXTEST_PIN) | (load & ~EXTEST_PIN);
      scan_en = !WP_EXTEST_SHIFT;
      pulse(observed);
    end
    $display("wrapper: WP_EXTEST, %0d patterns through chains %0d and %0d", WP_PATTERNS, CELL_CHAIN[0],
             CELL_CHAIN[WBR_LENGTH - 1]);
    scan_en = 1'b0;
    test_mode = 1'b0;
    running = 1'b1;
    #30;
    tap.go_reset();
    drive = SAFE_VALUE;

    $display("wrapper: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
