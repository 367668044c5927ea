// Reference model of maritsa_vaf: the return beats of a half-warp, without timing

package vaf_model;

  typedef struct packed {
    logic [39:0] base;
    logic [11:0] stride;
    logic [11:0] offset;
    logic [2:0]  format;
    logic        enable;
  } descriptor_t;

  typedef struct packed {
    logic [2:0]   stream;
    logic [7:0]   lane_mask;
    logic [255:0] index;
  } request_t;

  typedef struct packed {
    logic         last;
    logic [7:0]   lane_mask;
    logic [7:0]   error;
    logic [255:0] data;
  } beat_t;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // Every halfword of this 1 MB window is one of the binary16 values below, so format 5 meets
  // zeros, subnormals, infinities and NaNs often enough to be tested.
  localparam logic [19:0] HALF_REGION = 20'hF1600;

  localparam logic [15:0] HALF_SPECIAL [16] = '{
    16'h0000, 16'h8000, 16'h0001, 16'h03FF, 16'h8200, 16'h0400, 16'h7BFF, 16'h3C00,
    16'hC000, 16'h7C00, 16'hFC00, 16'h7E00, 16'h7C01, 16'hFD55, 16'h0155, 16'h3555
  };

  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int element_bytes(logic [2:0] format);
    case (format)
      3'd1, 3'd2, 3'd5: return 2;
      3'd3, 3'd4: return 1;
      default: return 4;
    endcase
  endfunction

  function automatic logic misaligned(logic [39:0] addr, logic [2:0] format);
    case (element_bytes(format))
      4: return addr[1:0] != 2'b00;
      2: return addr[0];
      default: return 1'b0;
    endcase
  endfunction

  // Exact binary16 to binary32
  function automatic logic [31:0] half_to_single(logic [15:0] half);
    logic        sign;
    logic [4:0]  exponent;
    logic [9:0]  mantissa;
    int          top;
    sign = half[15];
    exponent = half[14:10];
    mantissa = half[9:0];
    if (exponent == 5'd31) begin
      if (mantissa == 10'd0) return {sign, 8'hFF, 23'd0};
      return {sign, 8'hFF, 1'b1, mantissa[8:0], 13'd0};
    end
    if (exponent != 5'd0) return {sign, 8'(exponent) + 8'd112, mantissa, 13'd0};
    if (mantissa == 10'd0) return {sign, 31'd0};
    top = 9;
    while (!mantissa[top]) top--;
    return {sign, 8'(top + 103), 23'((23'(mantissa) << (23 - top)) & 23'h7FFFFF)};
  endfunction

  // ERROR bits set by one R beat. A beat whose l2_rid names no outstanding read sets bit 3, and
  // its SLVERR or DECERR still sets bit 0 or 1, although no sector changes state.
  function automatic logic [3:0] beat_error_bits(logic [1:0] response, bit known_id);
    logic [3:0] bits;
    bits = 4'd0;
    bits[0] = response == RESP_SLVERR;
    bits[1] = response == RESP_DECERR;
    bits[3] = !known_id;
    return bits;
  endfunction

  function automatic logic [39:0] lane_address(descriptor_t desc, logic [31:0] index);
    return desc.base + 40'(desc.offset) + 40'(index) * 40'(desc.stride);
  endfunction

  class reference_model;

    // image seed and error sectors
    logic [63:0] salt;
    logic [39:0] error_low;
    logic [39:0] error_high;
    int          slverr_per_mille;
    int          decerr_per_mille;
    logic [1:0]  fixed_response [logic [34:0]];
    logic [1:0]  once_response [logic [34:0]];

    function new();
      salt = 64'h0;
      error_low = 40'd0;
      error_high = 40'd0;
      slverr_per_mille = 0;
      decerr_per_mille = 0;
    endfunction

    // L2 image
    function logic [63:0] image_qword(logic [39:0] addr);
      logic [63:0] value;
      if (addr[39:20] == HALF_REGION) begin
        for (int h = 0; h < 4; h++) begin
          value[16*h +: 16] = HALF_SPECIAL[4'({addr[4:3], 2'(h)} + addr[8:5])];
        end
        return value;
      end
      return mix(({27'd0, addr[39:3]} + 64'h9E3779B97F4A7C15) ^ salt);
    endfunction

    function logic [255:0] sector_data(logic [39:0] addr);
      logic [255:0] data;
      for (int q = 0; q < 4; q++) begin
        data[64*q +: 64] = image_qword({addr[39:5], 2'(q), 3'b000});
      end
      return data;
    endfunction

    // Response of a read of the sector holding addr
    function logic [1:0] sector_response(logic [39:0] addr);
      logic [34:0] sector;
      logic [63:0] hash;
      int          pick;
      sector = addr[39:5];
      if (once_response.exists(sector)) return once_response[sector];
      if (fixed_response.exists(sector)) return fixed_response[sector];
      if (addr < error_low || addr >= error_high) return RESP_OKAY;
      hash = mix({29'd0, sector} ^ ~salt);
      pick = int'(hash[31:0] % 1000);
      if (pick < slverr_per_mille) return RESP_SLVERR;
      if (pick < slverr_per_mille + decerr_per_mille) return RESP_DECERR;
      return RESP_OKAY;
    endfunction

    function bit sector_failed(logic [39:0] addr);
      return sector_response(addr)[1];
    endfunction

    // The L2 slave calls this when it answers a read
    function void answered(logic [39:0] addr);
      if (once_response.exists(addr[39:5])) once_response.delete(addr[39:5]);
    endfunction

    function logic [31:0] lane_value(logic [39:0] addr, logic [2:0] format);
      logic [63:0] qword;
      logic [31:0] word;
      logic [15:0] half;
      logic [7:0]  byte_value;
      qword = image_qword({addr[39:3], 3'b000});
      word = qword[32*addr[2] +: 32];
      half = word[16*addr[1] +: 16];
      byte_value = word[8*addr[1:0] +: 8];
      case (format)
        3'd0: return word;
        3'd1: return {16'd0, half};
        3'd2: return {{16{half[15]}}, half};
        3'd3: return {24'd0, byte_value};
        3'd4: return {{24{byte_value[7]}}, byte_value};
        3'd5: return half_to_single(half);
        default: return 32'd0;
      endcase
    endfunction

    // Beats of one half-warp; lines counts the demand line lookups it makes
    function void predict(descriptor_t desc, request_t request, output beat_t beats[$], output int lines);
      logic [39:0] addr [8];
      logic [7:0]  error_lanes;
      logic [32:0] line_address [$];
      logic [7:0]  line_lanes [$];
      int          found;
      beat_t       beat;

      beats.delete();
      line_address.delete();
      line_lanes.delete();
      error_lanes = 8'd0;

      for (int i = 0; i < 8; i++) begin
        addr[i] = lane_address(desc, request.index[32*i +: 32]);
        if (!request.lane_mask[i]) continue;
        if (!desc.enable || misaligned(addr[i], desc.format)) begin
          error_lanes[i] = 1'b1;
          continue;
        end
        found = -1;
        foreach (line_address[j]) begin
          if (line_address[j] == addr[i][39:7]) found = j;
        end
        if (found < 0) begin
          line_address.push_back(addr[i][39:7]);
          line_lanes.push_back(8'd1 << i);
        end else begin
          line_lanes[found][i] = 1'b1;
        end
      end

      lines = line_address.size();

      // no line at all
      if (lines == 0) begin
        beat.last = 1'b1;
        beat.lane_mask = request.lane_mask;
        beat.error = error_lanes;
        beat.data = 256'd0;
        beats.push_back(beat);
        return;
      end

      foreach (line_lanes[j]) begin
        beat.last = (j == lines - 1);
        beat.lane_mask = line_lanes[j] | (j == 0 ? error_lanes : 8'd0);
        beat.error = (j == 0) ? error_lanes : 8'd0;
        beat.data = 256'd0;
        for (int i = 0; i < 8; i++) begin
          if (!line_lanes[j][i]) continue;
          if (sector_failed(addr[i])) begin
            beat.error[i] = 1'b1;
          end else begin
            beat.data[32*i +: 32] = lane_value(addr[i], desc.format);
          end
        end
        beats.push_back(beat);
      end
    endfunction

  endclass

endpackage
