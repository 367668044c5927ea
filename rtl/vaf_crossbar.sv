// Lane merge and format unpacker of the return path.
// In B1 we register the beat control and pick each lane's word out of the bypassed fill
// sector, the same way a bank pair does with its own data. A lane's word sits in at most
// one of the four pair registers and the bypass register, and the others hold zero for
// it, so B2 merges them with an OR. B2 then widens the element to 32 bits and registers
// the beat for the return port, with error lanes and lanes outside the mask at zero.

module vaf_crossbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // beat control in B0
  input  logic          bt_valid,
  input  logic          bt_last,
  input  logic [7:0]    bt_lane_mask,
  input  logic [7:0]    bt_err_mask,
  input  logic [39:0]   bt_word,
  input  logic [15:0]   bt_byte,
  input  logic [2:0]    bt_format,
  input  logic          bt_byp_valid,
  input  logic [1:0]    bt_byp_sector,

  // fill sector in B1
  input  logic [255:0]  byp_data,

  // pair words in B2, pair p lane i at [256p+32i+31:256p+32i]
  input  logic [1023:0] pair_data,

  // beat to the return port
  output logic          rb_valid,
  output logic          rb_last,
  output logic [7:0]    rb_lane_mask,
  output logic [7:0]    rb_error,
  output logic [255:0]  rb_data
);

  localparam int FORMAT_WORD = 0;
  localparam int FORMAT_HALF_ZERO = 1;
  localparam int FORMAT_HALF_SIGN = 2;
  localparam int FORMAT_BYTE_ZERO = 3;
  localparam int FORMAT_BYTE_SIGN = 4;
  localparam int FORMAT_FLOAT = 5;

  // B1 stage
  logic          b1_valid;
  logic          b1_last;
  logic [7:0]    b1_lane_mask;
  logic [7:0]    b1_err_mask;
  logic [7:0]    b1_bypass_use;
  logic [2:0]    b1_select [8];
  logic [7:0]    b1_upper;
  logic [7:0]    b1_odd;
  logic [2:0]    b1_format;
  logic [7:0]    bypass_use;
  logic [5:0]    format_select;
  logic [255:0]  bypass_next;
  logic          bypass_dirty;
  logic          bypass_load;
  logic          bypass_clk;

  // B2 stage
  logic          b2_valid;
  logic          b2_last;
  logic [7:0]    b2_lane_mask;
  logic [7:0]    b2_error;
  logic [5:0]    b2_format;
  logic [7:0]    b2_odd;
  logic [255:0]  b2_bypass;
  logic [255:0]  lane_next;
  logic          b2_clk;
  logic          beat_clk;

  // Lanes served by the bypass
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bypass_use[i] = bt_valid & bt_byp_valid & bt_lane_mask[i] & ~bt_err_mask[i]
                    & (bt_word[5*i+3 +: 2] == bt_byp_sector);
    end
  end

  // B0 to B1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_bypass_use <= 8'b0;
    end else begin
      b1_valid <= bt_valid;
      b1_bypass_use <= bypass_use;
    end
  end

  always_ff @(posedge clk) begin
    if (bt_valid) begin
      b1_last <= bt_last;
      b1_lane_mask <= bt_lane_mask;
      b1_err_mask <= bt_err_mask;
      b1_format <= bt_format;
      for (int i = 0; i < 8; i++) begin
        b1_select[i] <= bt_word[5*i +: 3];
        b1_upper[i] <= bt_byte[2*i+1];
        b1_odd[i] <= bt_byte[2*i];
      end
    end
  end

  // Bypass word select
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word;
      logic [31:0] aligned;
      word = byp_data[32*b1_select[i] +: 32];
      aligned = {word[31:16], b1_upper[i] ? word[31:16] : word[15:0]};
      bypass_next[32*i +: 32] = {32{b1_bypass_use[i]}} & aligned;
    end
  end

  // Format decode
  always_comb begin
    for (int f = 0; f < 6; f++) begin
      format_select[f] = (b1_format == 3'(f));
    end
  end

  // B1 to B2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  vaf_clock_gate u_b2_gate (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (test_enable),
    .gclk        (b2_clk)
  );

  always_ff @(posedge b2_clk) begin
    b2_last <= b1_last;
    b2_lane_mask <= b1_lane_mask | b1_err_mask;
    b2_error <= b1_err_mask;
    b2_format <= format_select;
    b2_odd <= b1_odd;
  end

  // The bypass register loads when one of its lanes is in use now or was in the last
  // load, which clears it again. Reset marks it for clearing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_dirty <= 1'b1;
    end else begin
      bypass_dirty <= |b1_bypass_use;
    end
  end

  assign bypass_load = (|b1_bypass_use) | bypass_dirty;

  vaf_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_load),
    .test_enable (test_enable),
    .gclk        (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    b2_bypass <= bypass_next;
  end

  // Merge and unpack
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [31:0] word;
      logic [15:0] half;
      logic [7:0]  octet;
      logic [31:0] single;
      logic [31:0] value;

      word = b2_bypass[32*i +: 32];
      for (int p = 0; p < 4; p++) begin
        word = word | pair_data[256*p + 32*i +: 32];
      end
      half = word[15:0];
      octet = b2_odd[i] ? word[15:8] : word[7:0];
      single = half_to_single(half);

      value = ({32{b2_format[FORMAT_WORD]}} & word)
            | ({32{b2_format[FORMAT_HALF_ZERO]}} & {16'b0, half})
            | ({32{b2_format[FORMAT_HALF_SIGN]}} & {{16{half[15]}}, half})
            | ({32{b2_format[FORMAT_BYTE_ZERO]}} & {24'b0, octet})
            | ({32{b2_format[FORMAT_BYTE_SIGN]}} & {{24{octet[7]}}, octet})
            | ({32{b2_format[FORMAT_FLOAT]}} & single);
      lane_next[32*i +: 32] = value;
    end
  end

  // B2 to the return port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= b2_valid;
    end
  end

  vaf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    rb_last <= b2_last;
    rb_lane_mask <= b2_lane_mask;
    rb_error <= b2_error;
    rb_data <= lane_next;
  end

  // IEEE binary16 to binary32, exact. A subnormal half becomes a normal single, so we
  // find its leading one as a one-hot vector and select exponent and fraction with it
  // rather than through a priority chain.
  function automatic logic [31:0] half_to_single(input logic [15:0] h);
    logic        sign;
    logic [4:0]  exponent;
    logic [9:0]  fraction;
    logic [9:0]  lead;
    logic        above;
    logic [7:0]  sub_exponent;
    logic [22:0] sub_fraction;
    logic [31:0] result;

    sign = h[15];
    exponent = h[14:10];
    fraction = h[9:0];

    above = 1'b0;
    for (int k = 9; k >= 0; k--) begin
      lead[k] = fraction[k] & ~above;
      above = above | fraction[k];
    end

    sub_exponent = 8'b0;
    sub_fraction = 23'b0;
    for (int k = 0; k < 10; k++) begin
      logic [22:0] shifted;
      shifted = 23'({fraction, 13'b0} << (10 - k));
      sub_exponent = sub_exponent | ({8{lead[k]}} & 8'(103 + k));
      sub_fraction = sub_fraction | ({23{lead[k]}} & shifted);
    end

    if (exponent == 5'd31) begin
      if (fraction == 10'b0) begin
        result = {sign, 8'hff, 23'b0};
      end else begin
        result = {sign, 8'hff, 1'b1, fraction[8:0], 13'b0};
      end
    end else if (exponent == 5'd0) begin
      result = {sign, sub_exponent, sub_fraction};
    end else begin
      result = {sign, 8'(exponent) + 8'd112, fraction, 13'b0};
    end

    return result;
  endfunction

endmodule
