// Glitch-free switch between a functional clock and TCK at the root of a clock tree.
// Each side has two synchronizing flops, and a side enables its clock only after the
// other side has stopped, so both clocks never reach the tree together. On TCK the gate
// also needs tck_pass, so the tree gets TCK edges only in Capture-DR and Shift-DR.
// trst_n clears the TCK side asynchronously, which returns the tree to its own clock
// even while TCK is parked.

module vaf_clock_switch (
  input  logic func_clk,
  input  logic tck,
  input  logic trst_n,
  input  logic test_mode,
  input  logic tck_select,
  input  logic tck_pass,
  output logic clk_out
);

  logic func_sync;
  logic func_enable;
  logic tck_sync;
  logic tck_enable;
  logic tck_active;
  logic tck_gate_enable;
  logic func_gated;
  logic tck_gated;

  // Functional side
  always_ff @(posedge func_clk) begin
    func_sync <= ~tck_select & ~tck_active;
    func_enable <= func_sync;
  end

  // TCK side
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tck_sync <= 1'b0;
      tck_enable <= 1'b0;
    end else begin
      tck_sync <= tck_select & ~func_enable;
      tck_enable <= tck_sync;
    end
  end

  // tck_active masks the TCK branch after its gate, because a gate latch that closed
  // with TCK parked high keeps its output high after trst_n. It changes on the falling
  // edge, while TCK is low, so only trst_n can cut a TCK pulse short.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tck_active <= 1'b0;
    end else begin
      tck_active <= tck_enable;
    end
  end

  // Clock gates
  // test_mode opens the functional gate so that scan clocks never depend on these
  // unscanned flops.
  ICGx1_ASAP7_75t_R u_func_gate (
    .GCLK (func_gated),
    .ENA  (func_enable),
    .SE   (test_mode),
    .CLK  (func_clk)
  );

  assign tck_gate_enable = tck_enable & tck_pass;

  ICGx1_ASAP7_75t_R u_tck_gate (
    .GCLK (tck_gated),
    .ENA  (tck_gate_enable),
    .SE   (1'b0),
    .CLK  (tck)
  );

  AO21x2_ASAP7_75t_R u_merge (
    .Y  (clk_out),
    .A1 (tck_gated),
    .A2 (tck_active),
    .B  (func_gated)
  );

endmodule
