// Expected captures: the RTL loaded with each pattern's chain state, clocked once and read back

`timescale 1ns / 1ps

module vaf_capture_rtl_tb;

  `include "capture_dut.svh"
  `include "rtl_state.svh"

  string variants [3] = '{"a", "b", "c"};
  string folder;
  string prefix;
  int patterns;
  int capture_ps;
  int apb_capture_ps;
  int lost;

  task automatic wait_ps(input int picoseconds);
    #(picoseconds * 1ps);
  endtask

  initial begin
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("folder=%s", folder)
        || !$value$plusargs("capture_ps=%d", capture_ps) || !$value$plusargs("apb_capture_ps=%d", apb_capture_ps)) begin
      $fatal(1, "scan_patterns: +patterns, +folder, +capture_ps and +apb_capture_ps are needed");
    end

    clk = 1'b0;
    pclk = 1'b0;
    tck = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b1;
    #1 trst_n = 1'b0;
    if ($test$plusargs("wir=")) begin
      wrapper_mode = 1'b1;
      #1 trst_n = 1'b1;
      enter_wrapper_instruction();
    end

    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int variant = 0; variant < 3; variant++) begin
        prefix = $sformatf("%s/pattern_%0d", folder, pattern);
        apply_inputs({prefix, ".inputs"});
        $readmemb({prefix, ".load"}, state);
        $readmemb({prefix, ".reads_", variants[variant]}, reads);
        rst_n = 1'b0;
        presetn = 1'b0;
        #1;

        // State and macro read registers
        load_state();
        load_reads();
        #1;
        save_state();
        lost = 0;
        for (int index = 0; index < FLOPS; index++) begin
          if (captured[index] !== state[index] && captured[index] !== 1'bx) begin
            lost++;
          end
        end
        if (lost > 0) begin
          $error("scan_patterns: %0d deposited bits of pattern %0d did not hold", lost, pattern);
        end

        // One capture edge
        rst_n = capture_rst_n;
        presetn = capture_presetn;
        #1;
        if (capture_pclk) begin
          pclk = 1'b1;
          wait_ps(apb_capture_ps / 2);
          pclk = 1'b0;
          wait_ps(apb_capture_ps / 2);
        end else begin
          clk = 1'b1;
          wait_ps(capture_ps / 2);
          clk = 1'b0;
          wait_ps(capture_ps / 2);
        end
        save_state();
        $writememb({prefix, ".capture_", variants[variant]}, captured);
      end
      $display("scan_patterns: pattern %0d captured in the RTL", pattern);
    end
    $display("scan_patterns: %0d patterns done", patterns);
    $finish;
  end

endmodule
