// Scan patterns on the netlist: load every chain, one capture clock, unload and compare

`timescale 1ns / 1ps

module vaf_capture_tb;

  `include "capture_dut.svh"
  `include "gate_reads.svh"

  localparam int MAX_CYCLES = 4096;
  localparam int MAX_PATTERNS = 64;
  localparam int REPORTED = 5;

  logic [47:0] loading [MAX_CYCLES];
  logic [47:0] unloading [MAX_CYCLES];
  logic [15:0] lengths [CHAINS];
  string       folder;
  string       length_file;
  string       prefix;
  int          patterns;
  int          cycles;
  int          flops;
  int          shift_ps;
  int          capture_ps;
  int          apb_capture_ps;
  int          compared [MAX_PATTERNS];
  int          wrong [MAX_PATTERNS];
  int          passed;
  int          failed;

  task automatic wait_ps(input int picoseconds);
    #(picoseconds * 1ps);
  endtask

  task automatic read_shift_file(input string file);
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      loading[cycle] = 'x;
    end
    $readmemh(file, loading);
    if ($isunknown(loading[cycles - 1]) || !$isunknown(loading[cycles])) begin
      $fatal(1, "scan_patterns: %s does not hold %0d shift cycles", file, cycles);
    end
  endtask

  // Unload bit of one chain in one shift cycle
  task automatic check(input int pattern, input int cycle, input int chain);
    logic expected;
    if (!unloading[cycle][32 + chain]) begin
      return;
    end
    expected = unloading[cycle][16 + chain];
    compared[pattern]++;
    if (scan_out[chain] !== expected) begin
      wrong[pattern]++;
      if (wrong[pattern] <= REPORTED) begin
        $display("scan_patterns: pattern %0d chain %0d position %0d: scan_out %b, expected %b", pattern, chain,
                 lengths[chain] - 1 - cycle, scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("folder=%s", folder)
        || !$value$plusargs("chain_lengths=%s", length_file) || !$value$plusargs("shift_ps=%d", shift_ps)
        || !$value$plusargs("capture_ps=%d", capture_ps) || !$value$plusargs("apb_capture_ps=%d", apb_capture_ps)) begin
      $fatal(1, "scan_patterns: +patterns, +folder, +chain_lengths, +shift_ps, +capture_ps and +apb_capture_ps are needed");
    end
    if (patterns < 1 || patterns > MAX_PATTERNS) begin
      $fatal(1, "scan_patterns: %0d patterns, the testbench takes 1 to %0d", patterns, MAX_PATTERNS);
    end
    $readmemh(length_file, lengths);
    cycles = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $fatal(1, "scan_patterns: no length for chain %0d in %s", chain, length_file);
      end
      cycles = lengths[chain] > cycles ? lengths[chain] : cycles;
      flops += lengths[chain];
    end
    if (cycles >= MAX_CYCLES) begin
      $fatal(1, "scan_patterns: chains of %0d flops exceed the testbench's %0d cycles", cycles, MAX_CYCLES);
    end

    // Test mode with the TAP in reset, so both clock switches keep clk and pclk. Under a WP
    // instruction the TAP is loaded first, with scan_en low so that the WIR shift stage takes
    // the TAP data, and then rests in Run-Test/Idle, where no switch takes TCK either.
    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b1;
    #1 trst_n = 1'b0;
    if ($test$plusargs("wir=")) begin
      wrapper_mode = 1'b1;
      scan_en = 1'b0;
      #1 trst_n = 1'b1;
      enter_wrapper_instruction();
      scan_en = 1'b1;
    end

    // Each shift loads the next pattern and unloads the one before it. The resets are held
    // through the shift to clear the unscanned synchronizers, which the shift clocks too.
    for (int phase = 0; phase <= patterns; phase++) begin
      if (phase < patterns) begin
        prefix = $sformatf("%s/pattern_%0d", folder, phase);
        read_shift_file({prefix, ".shift"});
        apply_inputs({prefix, ".inputs"});
        compared[phase] = 0;
        wrong[phase] = 0;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        scan_in = phase < patterns ? loading[cycle][15:0] : '0;
        wait_ps(shift_ps / 2);
        if (phase > 0) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            check(phase - 1, cycle, chain);
          end
        end
        clk = 1'b1;
        pclk = 1'b1;
        tck = 1'b1;
        wait_ps(shift_ps / 2);
        clk = 1'b0;
        pclk = 1'b0;
        tck = 1'b0;
      end
      if (phase == patterns) begin
        break;
      end

      // Capture on one clock at its capture-mode period, with the macros' read registers
      // set as in the RTL run
      scan_en = 1'b0;
      $readmemb({prefix, ".reads_a"}, reads);
      load_reads();
      rst_n = capture_rst_n;
      presetn = capture_presetn;
      if (capture_pclk) begin
        wait_ps(apb_capture_ps);
        pclk = 1'b1;
        wait_ps(apb_capture_ps / 2);
        pclk = 1'b0;
        wait_ps(apb_capture_ps / 2);
      end else begin
        wait_ps(capture_ps);
        clk = 1'b1;
        wait_ps(capture_ps / 2);
        clk = 1'b0;
        wait_ps(capture_ps / 2);
      end
      scan_en = 1'b1;
      rst_n = 1'b0;
      presetn = 1'b0;
      wait_ps(shift_ps / 2);
      unloading = loading;
    end

    // Results
    passed = 0;
    failed = 0;
    for (int pattern = 0; pattern < patterns; pattern++) begin
      $display("scan_patterns: pattern %0d, %0d bits compared, %0d masked, %0d wrong", pattern, compared[pattern],
               flops - compared[pattern], wrong[pattern]);
      if (wrong[pattern] == 0 && compared[pattern] > 0) begin
        passed++;
      end else begin
        failed++;
        $error("scan_patterns: pattern %0d fails", pattern);
      end
    end
    $display("scan_patterns: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
