// Simulation model of the fakeram7_64x28 macro (64 words of 28 bits, one port)

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];
  logic        stuck;

  int    number;
  string path;
  string target;

  // Power-up contents
  // The model starts from zero. Any start value is handled by the design, but an unknown
  // one would otherwise run through the tag compare of a four-state simulation.
  initial begin
    for (int i = 0; i < 64; i++) begin
      memory[i] = '0;
    end
  end

  // Fault injection: +stuck_macro=N makes bit 0 of every word read as 1 in tag way N-8
  initial begin
    stuck = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%d", number) && number >= 8 && number <= 11) begin
      target = $sformatf("u_tag_pipe.g_way[%0d].u_tag_ram.u_macro", number - 8);
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        stuck = 1'b1;
        $display("%m: bit 0 stuck at 1");
      end
    end
  end

  // Parity test: +flip_macro=N +flip_time_ns=T inverts bit 0 of every word of tag way N-8 at T
  initial begin
    int    flip_number;
    real   flip_ns;
    string flip_target;
    if ($value$plusargs("flip_macro=%d", flip_number) && $value$plusargs("flip_time_ns=%f", flip_ns)) begin
      flip_target = $sformatf("u_tag_pipe.g_way[%0d].u_tag_ram.u_macro", flip_number - 8);
      if (path.len() >= flip_target.len() && path.substr(path.len() - flip_target.len(), path.len() - 1) == flip_target) begin
        #(flip_ns * 1ns);
        for (int i = 0; i < 64; i++) begin
          memory[i][0] = ~memory[i][0];
        end
        $display("%m: bit 0 of every word inverted at %0t", $realtime);
      end
    end
  end

  // Read returns the old word on a write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | {27'b0, stuck};
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
