// Simulation model of the fakeregfile_64x64 macro (64 words of 64 bits, one read and one write port)

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in
);

  logic [63:0] memory [64];
  logic        stuck;

  int    number;
  string path;
  string target;

  // Fault injection: +stuck_macro=N makes bit 0 of every word read as 1 in queue half N-12
  initial begin
    stuck = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%d", number) && number >= 12 && number <= 13) begin
      target = $sformatf("u_lookup_queue.g_half[%0d].u_queue_ram.u_macro", number - 12);
      if (path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
        stuck = 1'b1;
        $display("%m: bit 0 stuck at 1");
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | {63'b0, stuck};
    end
  end

  // Read of the word written at the same edge returns the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
