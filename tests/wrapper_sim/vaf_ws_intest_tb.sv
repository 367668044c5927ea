// WS_INTEST with the core running: loads the WBR through the TAP, captures on TCK and unloads.
// The RTL and the netlist run this same sequence from the same chain state, which the netlist
// shifts in and the RTL takes by deposit. The RTL run records its unloads, and the netlist run
// compares with them. The core leaves reset in the first scan and then runs on TCK through
// every capture and shift, taking what passes through the input cells.

`timescale 1ns / 1ps

module vaf_ws_intest_tb;

  wire          clk;
  wire          pclk;
  wire          tck;
  logic         clk_run;
  logic         pclk_run;
  logic         tck_run;
  logic         running;
  logic         shift_pulse;
  logic [15:0]  scan_in;
  logic         rst_n;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  wire          trst_n;
  wire          tms;
  wire          tdi;
  wire          tdo;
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

  `include "wrapper_map.svh"

  logic [WBR_LENGTH-1:0] drive;
  wire  [WBR_LENGTH-1:0] seen;

  `include "wrapper_pins.svh"

`ifdef NETLIST_RUN
  `include "gate_reads.svh"
`else
  `include "rtl_state.svh"
`endif

  localparam int MAX_PATTERNS = 64;
  localparam int REPORTED = 8;

  logic [WBR_LENGTH-1:0] unloads [MAX_PATTERNS];
  logic [WBR_LENGTH-1:0] expected [MAX_PATTERNS];
  bit   [WBR_LENGTH-1:0] loads [MAX_PATTERNS];
  bit   [31:0]           random_state;
  logic                  tdo_bits [$];
  string                 record_file;
  string                 expect_file;
  string                 state_folder;
  logic [47:0]           shift_words [4096];
  int                    shift_cycles;
  int                    patterns;
  int                    passed;
  int                    failed;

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
  // They run freely, or stop low while the chains are loaded with all three pulsed together.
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

  assign clk = clk_run | shift_pulse;
  assign pclk = pclk_run | shift_pulse;
  assign tck = tck_run | shift_pulse;

  // Our own generator, so that both runs draw the same loads whatever the simulator's seeding
  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit [WBR_LENGTH-1:0] random_load();
    bit [WBR_LENGTH-1:0] value;
    for (int i = 0; i < WBR_LENGTH; i += 32) begin
      bit [31:0] word = next_random();
      for (int j = 0; j < 32 && i + j < WBR_LENGTH; j++) value[i + j] = word[j];
    end
    return value;
  endfunction

  // The TAP master returns TDO in two states, which would turn an unknown into 0. We read
  // TDO again at the same moment, in every low phase that the master spends in Shift-DR.
  always @(negedge tck) begin
    #5;
    if (tap.state.name() == "SHIFT_DR") tdo_bits.push_back(tdo);
  end

  task automatic scan_wbr(input bit [WBR_LENGTH-1:0] load, output logic [WBR_LENGTH-1:0] captured);
    bit bits_in [];
    bit bits_out [];
    bits_in = new[WBR_LENGTH];
    for (int j = 0; j < WBR_LENGTH; j++) bits_in[j] = load[WBR_LENGTH - 1 - j];
    tdo_bits.delete();
    tap.shift_dr(WBR_LENGTH, bits_in, bits_out);
    if (tdo_bits.size() != WBR_LENGTH) begin
      $fatal(1, "wrapper: %0d TDO bits read in a scan of %0d", tdo_bits.size(), WBR_LENGTH);
    end
    for (int j = 0; j < WBR_LENGTH; j++) begin
      if (tdo_bits[j] !== bits_out[j] && !$isunknown(tdo_bits[j])) begin
        $fatal(1, "wrapper: TDO bit %0d reads %b, the TAP master took %b", j, tdo_bits[j], bits_out[j]);
      end
      captured[WBR_LENGTH - 1 - j] = tdo_bits[j];
    end
  endtask

  task automatic set_instruction(input bit [IR_LENGTH-1:0] code);
    logic [3:0] captured;
    tap.load_ir(4'(code), captured);
  endtask

  function automatic string positions(logic [WBR_LENGTH-1:0] actual, logic [WBR_LENGTH-1:0] wanted);
    string text = "";
    int shown = 0;
    for (int i = 0; i < WBR_LENGTH && shown < REPORTED; i++) begin
      if (!$isunknown(wanted[i]) && actual[i] !== wanted[i]) begin
        text = {text, $sformatf(" %0d (%b for %b)", i, actual[i], wanted[i])};
        shown++;
      end
    end
    return shown > 0 ? {", cells", text} : "";
  endfunction

  // One capture against the RTL: every cell that the RTL knows must match
  task automatic compare(input int number);
    int inputs = 0;
    int outputs = 0;
    int unknown = 0;
    int changed = 0;
    int wrong = 0;
    for (int i = 0; i < WBR_LENGTH; i++) begin
      if ($isunknown(expected[number][i])) begin
        unknown++;
        continue;
      end
      if (CELL_OUTPUT[i]) begin
        outputs++;
        changed += expected[number][i] !== loads[number][i];
      end else begin
        inputs++;
      end
      wrong += unloads[number][i] !== expected[number][i];
    end
    $display("wrapper: WS_INTEST running capture %0d: %0d input and %0d output cells compared, %0d unknown in the RTL, %0d output cells changed, %0d wrong",
             number, inputs, outputs, unknown, changed, wrong);
    if (wrong == 0 && outputs > 0) begin
      passed++;
    end else begin
      failed++;
      $error("wrapper: WS_INTEST running capture %0d: %0d wrong%s", number, wrong,
             positions(unloads[number], expected[number]));
    end
  endtask

  initial begin
    logic [WBR_LENGTH-1:0] captured;
    int fd;

    if (!$value$plusargs("patterns=%d", patterns) || patterns < 2 || patterns > MAX_PATTERNS) begin
      $fatal(1, "wrapper: +patterns must give 2 to %0d", MAX_PATTERNS);
    end
    if (!$value$plusargs("random_seed=%d", random_state) || random_state == 0) begin
      $fatal(1, "wrapper: +random_seed must give a value other than 0");
    end
    if ($value$plusargs("record=%s", record_file) == $value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "wrapper: give +record for the RTL run or +expect for the netlist run");
    end
    if (IR_LENGTH != 4) $fatal(1, "wrapper: the TAP master drives a 4-bit IR, the CTL gives %0d", IR_LENGTH);
    if (expect_file != "") begin
      fd = $fopen(expect_file, "r");
      if (fd == 0) $fatal(1, "wrapper: cannot read %s", expect_file);
      $fclose(fd);
      for (int number = 0; number < MAX_PATTERNS; number++) expected[number] = 'x;
      $readmemb(expect_file, expected);
      for (int number = 0; number < MAX_PATTERNS; number++) begin
        if ((number < patterns) == (expected[number] === 'x)) begin
          $fatal(1, "wrapper: %s does not hold exactly %0d captures", expect_file, patterns);
        end
      end
    end
    if (!$value$plusargs("state=%s", state_folder)) $fatal(1, "wrapper: +state must give the chain state folder");
    for (int cycle = 0; cycle < 4096; cycle++) shift_words[cycle] = 'x;
    $readmemh({state_folder, "/state.shift"}, shift_words);
    shift_cycles = 0;
    while (shift_cycles < 4096 && !$isunknown(shift_words[shift_cycles])) shift_cycles++;
    if (shift_cycles == 0 || shift_cycles == 4096) $fatal(1, "wrapper: no shift cycles in %s/state.shift", state_folder);
    $readmemb({state_folder, "/state.reads"}, reads);
    foreach (reads[i]) if ($isunknown(reads[i])) $fatal(1, "wrapper: %s/state.reads is short", state_folder);
    passed = 0;
    failed = 0;
    drive = SAFE_VALUE;
    running = 1'b0;
    shift_pulse = 1'b0;
    scan_in = '0;

    // Chain state, with the TAP and both resets held. The pulses also settle the reset
    // synchronizers and the functional side of the clock switches, which no chain holds.
    // The RTL has no chains, so it takes the same pulses and then the state by deposit.
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    tap.set_reset(1'b0);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = shift_words[cycle][15:0];
      #4;
      shift_pulse = 1'b1;
      #5;
      shift_pulse = 1'b0;
      #1;
    end
    scan_in = '0;
    scan_en = 1'b0;
`ifndef NETLIST_RUN
    $readmemb({state_folder, "/state.load"}, state);
    foreach (state[i]) if ($isunknown(state[i])) $fatal(1, "wrapper: %s/state.load is short", state_folder);
    load_state();
`endif
    load_reads();
    #10;

    // Function mode, still in reset, APB reset first as at power-up
    test_mode = WS_INTEST_TEST_MODE;
    scan_en = WS_INTEST_SCAN_EN;
    running = 1'b1;
    repeat (10) @(posedge pclk);
    tap.set_reset(1'b1);

    // Enter WS_INTEST in reset. The clock switches take TCK while clk and pclk run.
    set_instruction(IR_WIR);
    tap.data_register(WIR_LENGTH, 64'(WS_INTEST), captured);
    set_instruction(IR_WDR);

    // The first load is shifted in reset, so that the core leaves reset on inputs of this test
    loads[0] = random_load();
    scan_wbr(loads[0], captured);

    // Release both resets in Run-Test/Idle, where the trees get no TCK. The reset
    // synchronizers let the core out at the fourth TCK edge of the next scan.
    repeat (2) @(posedge tck);
    presetn = 1'b1;
    rst_n = 1'b1;

    // Each scan captures the last load, unloads it and shifts in the next load. The pins
    // carry the complement of the load, which the input cells must keep out of the core.
    for (int number = 0; number < patterns; number++) begin
      bit [WBR_LENGTH-1:0] next;
      drive = ~loads[number];
      next = number + 1 < patterns ? random_load() : SAFE_VALUE;
      if (number + 1 < patterns) loads[number + 1] = next;
      scan_wbr(next, captured);
      unloads[number] = captured;
    end

    if (record_file != "") begin
      $writememb(record_file, unloads, 0, patterns - 1);
      $display("wrapper: WS_INTEST running, %0d captures recorded in %s", patterns, record_file);
    end else begin
      for (int number = 0; number < patterns; number++) compare(number);
      $display("wrapper: %0d passed, %0d failed", passed, failed);
    end

    tap.go_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    $finish;
  end

endmodule
