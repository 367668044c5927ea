// MBIST status bits into the TAP, watched where they leave vaf_mbist

// The TAP takes the two bits through synchronizers of their own, and a Capture-DR can see
// one bit's change without the other's for up to one clk period, the crossing bound. The
// bits must therefore change at least two clk edges apart. RTL simulation moves both
// synchronizers together, so the rule is checked here on the core side. The check starts
// once the first core reset has ended.
module vaf_status_check (
  input logic clk,
  input logic rst_n,
  input logic done,
  input logic running
);

  longint edges = 0;
  longint done_edge = -10;
  longint running_edge = -10;
  logic   done_last;
  logic   running_last;
  bit     reset_low = 1'b0;
  bit     armed = 1'b0;
  int     changes = 0;
  int     close = 0;

  always @(negedge clk) begin
    edges++;
    if (armed && done !== done_last) begin
      done_edge = edges;
      changes++;
    end
    if (armed && running !== running_last) begin
      running_edge = edges;
      changes++;
    end
    if (armed && (done_edge == edges || running_edge == edges)
        && done_edge - running_edge < 2 && running_edge - done_edge < 2) begin
      $display("BENCH FAIL: MBIST status: the bits into TCK changed %0d clk cycles apart, at %0.1f ns",
               done_edge > running_edge ? done_edge - running_edge : running_edge - done_edge, $realtime);
      $error("MBIST status bits changed too close together");
      close++;
    end
    done_last = done;
    running_last = running;
    if (!rst_n) reset_low = 1'b1;
    if (reset_low && rst_n) armed = 1'b1;
  end

  final $display("MBIST status: %0d changes of the bits into TCK, %0d of them too close", changes, close);

endmodule

bind vaf_mbist vaf_status_check u_status_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .done    (mbist_done),
  .running (mbist_running)
);
