// Scan shift testbench: every chain of the stitched netlist flushes a random sequence

`timescale 1ns / 1ps

module vaf_scan_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_CYCLES = 8192;

  logic         shift_clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [15:0]  lengths [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  string        length_file;
  int           cycles;
  int           longest;
  int           compared [CHAINS];
  int           mismatches [CHAINS];
  int           passed;
  int           failed;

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

  // The TAP stays in reset, so both clock switches keep their own clocks, and
  // the functional inputs rest at zero.
  maritsa_vaf dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
    .pclk          (shift_clock),
    .presetn       (1'b1),
    .tck           (shift_clock),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_stream    (3'b0),
    .req_lane_mask (8'b0),
    .req_index     (256'b0),
    .ret_valid     (ret_valid),
    .ret_ready     (1'b0),
    .ret_last      (ret_last),
    .ret_lane_mask (ret_lane_mask),
    .ret_error     (ret_error),
    .ret_data      (ret_data),
    .l2_arvalid    (l2_arvalid),
    .l2_arready    (1'b0),
    .l2_araddr     (l2_araddr),
    .l2_arid       (l2_arid),
    .l2_arlen      (l2_arlen),
    .l2_arsize     (l2_arsize),
    .l2_arburst    (l2_arburst),
    .l2_arcache    (l2_arcache),
    .l2_arprot     (l2_arprot),
    .l2_rvalid     (1'b0),
    .l2_rready     (l2_rready),
    .l2_rdata      (256'b0),
    .l2_rid        (8'b0),
    .l2_rresp      (2'b0),
    .l2_rlast      (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'b0),
    .apb_pwdata    (32'b0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("chain_lengths=%s", length_file)) begin
      $fatal(1, "scan: no +chain_lengths=FILE");
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || $isunknown(lengths[chain])) begin
        $fatal(1, "scan: no length for chain %0d in %s", chain, length_file);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
    end

    // Shift
    // clk, pclk and tck are pulsed together, as the tester does in shift.
    // scan_in changes at the falling edge, and scan_out is read just before
    // it. A chain of odd length returns the complement of scan_in, because
    // each SDFH flop shows its stored bit inverted on QN.
    shift_clock = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'($urandom());
      sent[cycle] = scan_in;
      #5 shift_clock = 1'b1;
      #4.9;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle + 1 - lengths[chain]][chain] ^ lengths[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[cycle + 1 - lengths[chain]][chain] ^ lengths[chain][0]);
            end
          end
        end
      end
      #0.1 shift_clock = 1'b0;
    end

    // Results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] == 0 && compared[chain] >= CHECKED_BITS) begin
        passed++;
      end else begin
        failed++;
        $error("scan: chain %0d does not shift", chain);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
