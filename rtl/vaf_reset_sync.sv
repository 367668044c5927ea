// Reset synchronizer for one clock domain

module vaf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;
  logic hold_first;
  logic hold_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Distributed reset
  // Two plain flops follow the synchronizer, so that assertion also reaches the logic at
  // a clock edge and no port flop is reset a cycle before the others.
  always_ff @(posedge clk) begin
    hold_first <= sync_second;
    hold_second <= hold_first;
  end

  // Tester drives the reset in test mode
  assign rst_n_out = test_mode ? rst_n_in : hold_second;

endmodule
