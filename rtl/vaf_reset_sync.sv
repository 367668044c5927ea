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
  // The multiplexer is built from kit cells so that synthesis adds no consensus term from
  // rst_n_in, which case analysis on test_mode could not cut.
  logic function_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (function_mode)
  );

  AO22x1_ASAP7_75t_R u_reset_select (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (function_mode),
    .B2 (hold_second),
    .Y  (rst_n_out)
  );

endmodule
