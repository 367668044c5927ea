// Simulation model of the fakeram_256x128 macro (256 words of 128 bits, one port)

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  logic         stuck;

  int    number;
  string path;
  string target;

  // Fault injection: +stuck_macro=N makes bit 0 of every word read as 1 in bank N
  initial begin
    stuck = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%d", number) && number >= 0 && number <= 7) begin
      target = $sformatf("u_bank_array.g_bank[%0d].u_bank.u_macro", number);
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        stuck = 1'b1;
        $display("%m: bit 0 stuck at 1");
      end
    end
  end

  // Read returns the old word on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | {127'b0, stuck};
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
