// Per-stream stride prefetcher.
// Every stream is trained by the first line of each of its half-warps. When the line step from
// the stream's previous half-warp repeats and is not zero, the line one step further is placed
// in the probe register, replacing any probe still waiting there. The coalescer empties the
// probe register into lookup slots that carry no demand line.

module vaf_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        ctl_prefetch_en,
  input  logic        maint_block,
  input  logic        mshr_low,

  input  logic        train_valid,
  input  logic [32:0] lk_line,
  input  logic [2:0]  lk_stream,

  output logic        pf_valid,
  output logic [32:0] pf_line,
  output logic [2:0]  pf_stream,
  input  logic        pf_taken
);

  // Steps are kept as the low line bits only, which covers steps of up to 127 lines.
  localparam int unsigned STEP_BITS = 8;

  logic [STEP_BITS-1:0] stream_last [8];
  logic [STEP_BITS-1:0] stream_step [8];
  logic [7:0]           stream_seen;

  logic                 train;
  logic [STEP_BITS-1:0] last_step;
  logic [STEP_BITS-1:0] step;
  logic                 repeated;
  logic                 probe_full;
  logic                 probe_clk;

  // Training
  assign train = train_valid & ctl_prefetch_en;
  assign last_step = stream_step[lk_stream];
  assign step = lk_line[STEP_BITS-1:0] - stream_last[lk_stream];
  assign repeated = train && stream_seen[lk_stream] && step == last_step && step != '0;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic                 write;
    logic                 write_clk;
    logic [STEP_BITS-1:0] last_line;
    logic [STEP_BITS-1:0] line_step;
    logic                 seen;

    assign write = train && lk_stream == 3'(s);

    vaf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      last_line <= lk_line[STEP_BITS-1:0];
      line_step <= seen ? step : '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen <= 1'b0;
      end else begin
        seen <= seen | write;
      end
    end

    assign stream_last[s] = last_line;
    assign stream_step[s] = line_step;
    assign stream_seen[s] = seen;
  end

  // Probe register
  // The gate opens on every training lookup, and the step compare, which ends late in the
  // cycle, stays a load enable behind it.
  vaf_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (train),
    .test_enable (test_enable),
    .gclk        (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    if (repeated) begin
      pf_line <= lk_line + {{(33 - STEP_BITS){last_step[STEP_BITS-1]}}, last_step};
      pf_stream <= lk_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_full <= 1'b0;
    end else begin
      probe_full <= repeated | (probe_full & !pf_taken);
    end
  end

  assign pf_valid = probe_full & ctl_prefetch_en & !maint_block & !mshr_low;

endmodule
