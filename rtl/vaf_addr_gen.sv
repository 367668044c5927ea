// Address generator for one lane: base + offset + index * stride, modulo 2^40.
// Stage 1 holds the index and the stride. Stage 2 forms the twelve partial products of the
// 32 x 12 multiply and reduces them to three rows with four levels of carry-save adders.
// Stage 3 adds the common base-plus-offset row with two more carry-save levels and one
// carry-propagate adder, and flags the lane as an error when its stream is disabled or its
// element is misaligned.

module vaf_addr_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        front_advance,
  input  logic        hw_valid,
  input  logic        hw_lane,
  input  logic [31:0] hw_index,
  input  logic [11:0] hw_stride,

  input  logic [39:0] s2_base_offset,
  input  logic [2:0]  s2_format,
  input  logic        s2_enable,

  output logic [39:0] s3_addr,
  output logic        s3_active,
  output logic        s3_error
);

  function automatic logic [39:0] csa_sum(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [39:0] csa_carry(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        s1_active;
  logic [31:0] s1_index;
  logic [11:0] s1_stride;
  logic        s2_active;
  logic [39:0] s2_row [3];
  logic        s1_clk;
  logic        s2_clk;
  logic        s3_clk;

  logic [39:0] partial [12];
  logic [39:0] level1  [8];
  logic [39:0] level2  [6];
  logic [39:0] level3  [4];
  logic [39:0] level4  [3];
  logic [39:0] level5  [2];
  logic [39:0] level6  [2];
  logic [39:0] carry_generate  [7];
  logic [39:0] carry_propagate [7];
  logic [39:0] address;
  logic        word_format;
  logic        half_format;
  logic        misaligned;

  // Lane activity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_active <= 1'b0;
      s2_active <= 1'b0;
      s3_active <= 1'b0;
      s3_error <= 1'b0;
    end else if (front_advance) begin
      s1_active <= hw_valid & hw_lane;
      s2_active <= s1_active;
      s3_active <= s2_active;
      s3_error <= s2_active & (!s2_enable | misaligned);
    end
  end

  // Stage 1: index and stride
  vaf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (front_advance && hw_valid && hw_lane),
    .test_enable (test_enable),
    .gclk        (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_index <= hw_index;
    s1_stride <= hw_stride;
  end

  // Stage 2: partial products, 12 rows to 3
  for (genvar j = 0; j < 12; j++) begin : g_partial
    assign partial[j] = s1_stride[j] ? ({8'd0, s1_index} << j) : 40'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_level1
    assign level1[2*k] = csa_sum(partial[3*k], partial[3*k+1], partial[3*k+2]);
    assign level1[2*k+1] = csa_carry(partial[3*k], partial[3*k+1], partial[3*k+2]);
  end

  for (genvar k = 0; k < 2; k++) begin : g_level2
    assign level2[2*k] = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
    assign level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
  end
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar k = 0; k < 2; k++) begin : g_level3
    assign level3[2*k] = csa_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
    assign level3[2*k+1] = csa_carry(level2[3*k], level2[3*k+1], level2[3*k+2]);
  end

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  vaf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (front_advance && s1_active),
    .test_enable (test_enable),
    .gclk        (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_row[0] <= level4[0];
    s2_row[1] <= level4[1];
    s2_row[2] <= level4[2];
  end

  // Stage 3: base and offset, final add
  assign level5[0] = csa_sum(s2_row[0], s2_row[1], s2_row[2]);
  assign level5[1] = csa_carry(s2_row[0], s2_row[1], s2_row[2]);
  assign level6[0] = csa_sum(level5[0], level5[1], s2_base_offset);
  assign level6[1] = csa_carry(level5[0], level5[1], s2_base_offset);

  // Kogge-Stone carry tree; synthesis would otherwise ripple this adder
  assign carry_generate[0] = level6[0] & level6[1];
  assign carry_propagate[0] = level6[0] ^ level6[1];

  for (genvar p = 1; p < 7; p++) begin : g_prefix
    localparam int unsigned SPAN = 1 << (p - 1);

    for (genvar b = 0; b < 40; b++) begin : g_bit
      if (b >= SPAN) begin : g_merge
        assign carry_generate[p][b] = carry_generate[p-1][b] | (carry_propagate[p-1][b] & carry_generate[p-1][b-SPAN]);
        assign carry_propagate[p][b] = carry_propagate[p-1][b] & carry_propagate[p-1][b-SPAN];
      end else begin : g_pass
        assign carry_generate[p][b] = carry_generate[p-1][b];
        assign carry_propagate[p][b] = carry_propagate[p-1][b];
      end
    end
  end

  assign address = carry_propagate[0] ^ {carry_generate[6][38:0], 1'b0};

  // Alignment by element size; reserved formats never reach a descriptor
  assign word_format = s2_format == 3'd0;
  assign half_format = s2_format == 3'd1 || s2_format == 3'd2 || s2_format == 3'd5;
  assign misaligned = (word_format && address[1:0] != 2'd0) || (half_format && address[0]);

  vaf_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (front_advance && s2_active),
    .test_enable (test_enable),
    .gclk        (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_addr <= address;
  end

endmodule
