// Stream descriptor table and the per-half-warp side of address generation.
// A commit writes every field of one descriptor at a single clock edge. The head half-warp of
// the request port reads all fields of its descriptor at one edge, into the stage 1 registers
// here and in the lanes, so a commit lands either wholly before or wholly after it. Stage 2
// adds base and offset once for all lanes.

module vaf_desc_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        commit_valid,
  input  logic [2:0]  commit_stream,
  input  logic [39:0] commit_base,
  input  logic [11:0] commit_stride,
  input  logic [11:0] commit_offset,
  input  logic [2:0]  commit_format,
  input  logic        commit_enable,

  input  logic [2:0]  rb_stream,
  output logic [39:0] rb_base,
  output logic [11:0] rb_stride,
  output logic [11:0] rb_offset,
  output logic [2:0]  rb_format,
  output logic        rb_enable,

  input  logic        front_advance,
  input  logic        hw_valid,
  input  logic [2:0]  hw_stream,

  output logic [11:0] hw_stride,
  output logic [39:0] s2_base_offset,
  output logic [2:0]  s2_format,
  output logic        s2_enable,
  output logic        s3_valid,
  output logic [2:0]  s3_stream,
  output logic [2:0]  s3_format
);

  logic [39:0] desc_base   [8];
  logic [11:0] desc_stride [8];
  logic [11:0] desc_offset [8];
  logic [2:0]  desc_format [8];
  logic        desc_enable [8];

  logic        s1_valid;
  logic [2:0]  s1_stream;
  logic [39:0] s1_base;
  logic [11:0] s1_offset;
  logic [2:0]  s1_format;
  logic        s1_enable;
  logic        s2_valid;
  logic [2:0]  s2_stream;
  logic        s1_clk;
  logic        s2_clk;

  // Descriptors
  // The gate also opens during reset because the table is cleared synchronously.
  for (genvar s = 0; s < 8; s++) begin : g_desc
    logic        write_clk;
    logic [39:0] base;
    logic [11:0] stride;
    logic [11:0] offset;
    logic [2:0]  format;
    logic        enable;

    vaf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (!rst_n || (commit_valid && commit_stream == 3'(s))),
      .test_enable (test_enable),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        base <= '0;
        stride <= '0;
        offset <= '0;
        format <= '0;
        enable <= 1'b0;
      end else begin
        base <= commit_base;
        stride <= commit_stride;
        offset <= commit_offset;
        format <= commit_format;
        enable <= commit_enable;
      end
    end

    assign desc_base[s] = base;
    assign desc_stride[s] = stride;
    assign desc_offset[s] = offset;
    assign desc_format[s] = format;
    assign desc_enable[s] = enable;
  end

  // Readback
  assign rb_base = desc_base[rb_stream];
  assign rb_stride = desc_stride[rb_stream];
  assign rb_offset = desc_offset[rb_stream];
  assign rb_format = desc_format[rb_stream];
  assign rb_enable = desc_enable[rb_stream];

  // Stage 1: descriptor read
  // Every lane keeps its own copy of the stride, which limits the fanout of each stride bit
  // to the 32 partial products of one lane.
  assign hw_stride = desc_stride[hw_stream];

  vaf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (front_advance && hw_valid),
    .test_enable (test_enable),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_stream <= hw_stream;
    s1_base <= desc_base[hw_stream];
    s1_offset <= desc_offset[hw_stream];
    s1_format <= desc_format[hw_stream];
    s1_enable <= desc_enable[hw_stream];
  end

  // Stage 2: base plus offset
  vaf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (front_advance && s1_valid),
    .test_enable (test_enable),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_stream <= s1_stream;
    s2_base_offset <= s1_base + {28'd0, s1_offset};
    s2_format <= s1_format;
    s2_enable <= s1_enable;
  end

  // Stage 3
  always_ff @(posedge clk) begin
    if (front_advance && s2_valid) begin
      s3_stream <= s2_stream;
      s3_format <= s2_format;
    end
  end

  // Half-warp valid through stages 1 to 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (front_advance) begin
      s1_valid <= hw_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

endmodule
