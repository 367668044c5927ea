// Lane coalescer.
// In cycle 4 we compare the line addresses of all lane pairs and mark, for every line, the
// lowest lane that uses it (its owner) and the lanes that share it. The half-warp then stays in
// the matrix register and sends one beat per cycle, owners in ascending order, into the lookup
// register that drives the lookup interface; prefetch probes take the slots that have no beat.
// A skid register catches the beat sent while lk_ready is low, so the front pipeline stalls
// on our own flops only and advances when the matrix register hands over its last beat.

module vaf_coalescer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         s3_valid,
  input  logic [2:0]   s3_stream,
  input  logic [2:0]   s3_format,
  input  logic [319:0] s3_addr,
  input  logic [7:0]   s3_active,
  input  logic [7:0]   s3_error,
  output logic         front_advance,

  input  logic         pf_valid,
  input  logic [32:0]  pf_line,
  input  logic [2:0]   pf_stream,
  output logic         pf_taken,
  output logic         train_valid,

  output logic         lk_valid,
  input  logic         lk_ready,
  output logic         lk_prefetch,
  output logic         lk_noline,
  output logic [32:0]  lk_line,
  output logic [7:0]   lk_lane_mask,
  output logic [7:0]   lk_err_mask,
  output logic [39:0]  lk_word,
  output logic [15:0]  lk_byte,
  output logic [2:0]   lk_format,
  output logic         lk_last,
  output logic [2:0]   lk_stream
);

  typedef struct packed {
    logic        prefetch;
    logic        noline;
    logic [32:0] line;
    logic [7:0]  lane_mask;
    logic [7:0]  err_mask;
    logic [39:0] word;
    logic [15:0] bytes;
    logic [2:0]  format;
    logic        last;
    logic [2:0]  stream;
  } beat_t;

  logic [32:0] lane_line [8];
  logic [7:0]  has_line;
  logic [7:0]  same     [8];
  logic [7:0]  owner;
  logic [7:0]  member   [8];
  logic [27:0] pair_ok;
  logic        single_line;
  logic [39:0] lane_word;
  logic [15:0] lane_byte;

  logic        c4_valid;
  logic        c4_first;
  logic        c4_last;
  logic        c4_noline;
  logic [7:0]  c4_owners;
  logic [32:0] c4_line    [8];
  logic [7:0]  c4_member  [8];
  logic [7:0]  c4_err;
  logic [39:0] c4_word;
  logic [15:0] c4_byte;
  logic [2:0]  c4_stream;
  logic [2:0]  c4_format;
  logic        c4_clk;

  logic [7:0]  pick;
  logic [7:0]  remaining;
  logic [32:0] beat_line;
  logic [7:0]  beat_mask;
  logic        lookup_room;
  logic        lookup_free;
  logic        beat_go;
  logic        probe_go;
  logic        offer;
  logic        lookup_load;
  logic        skid_load;
  logic        lookup_clk;
  logic        skid_clk;
  beat_t       offered;
  logic        offered_train;
  beat_t       lookup;
  beat_t       skid;
  logic        skid_valid;
  logic        skid_train;

  // Cycle 4: lane equality matrix
  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign lane_line[i] = s3_addr[40*i+39 : 40*i+7];
    assign lane_word[5*i+4 : 5*i] = s3_addr[40*i+6 : 40*i+2];
    assign lane_byte[2*i+1 : 2*i] = s3_addr[40*i+1 : 40*i];
    assign has_line[i] = s3_active[i] & !s3_error[i];
  end

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_col
      if (i == j) begin : g_self
        assign same[i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign same[i][j] = lane_line[i] == lane_line[j];
      end else begin : g_lower
        assign same[i][j] = same[j][i];
      end
    end
  end

  // A lane owns its line when no lower lane with a line shares it
  for (genvar i = 0; i < 8; i++) begin : g_owner
    logic [7:0] lower_sharing;

    for (genvar j = 0; j < 8; j++) begin : g_lower
      if (j < i) begin : g_below
        assign lower_sharing[j] = has_line[j] & same[j][i];
      end else begin : g_above
        assign lower_sharing[j] = 1'b0;
      end
      if (j >= i) begin : g_member
        assign member[i][j] = has_line[j] & same[i][j];
      end else begin : g_not_member
        assign member[i][j] = 1'b0;
      end
    end

    assign owner[i] = has_line[i] & !(|lower_sharing);
  end

  // All lanes with a line on one line
  for (genvar i = 0; i < 8; i++) begin : g_pair_row
    for (genvar j = i + 1; j < 8; j++) begin : g_pair_col
      localparam int unsigned PAIR = i * (15 - i) / 2 + j - i - 1;
      assign pair_ok[PAIR] = !has_line[i] | !has_line[j] | same[i][j];
    end
  end
  assign single_line = &pair_ok;

  // Matrix register
  vaf_clock_gate u_c4_gate (
    .clk         (clk),
    .enable      (front_advance && s3_valid),
    .test_enable (test_enable),
    .gclk        (c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_line <= lane_line;
    c4_member <= member;
    c4_err <= s3_error;
    c4_word <= lane_word;
    c4_byte <= lane_byte;
    c4_stream <= s3_stream;
    c4_format <= s3_format;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else if (front_advance) begin
      c4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      c4_owners <= owner;
      c4_first <= 1'b1;
      c4_last <= single_line;
      c4_noline <= !(|has_line);
    end else if (beat_go) begin
      c4_owners <= remaining;
      c4_first <= 1'b0;
      c4_last <= (remaining & (remaining - 8'd1)) == 8'd0;
    end
  end

  // Cycle 5: send the lowest remaining owner
  assign pick = c4_owners & (~c4_owners + 8'd1);
  assign remaining = c4_owners & ~pick;

  always_comb begin
    beat_line = '0;
    beat_mask = '0;
    for (int i = 0; i < 8; i++) begin
      beat_line = beat_line | ({33{pick[i]}} & c4_line[i]);
      beat_mask = beat_mask | ({8{pick[i]}} & c4_member[i]);
    end
  end

  // Send decision
  assign lookup_room = !skid_valid;
  assign beat_go = c4_valid & lookup_room;
  assign probe_go = !c4_valid & pf_valid & lookup_room;
  assign offer = beat_go | probe_go;
  assign front_advance = !c4_valid | (c4_last & lookup_room);
  assign pf_taken = probe_go;

  // Offered beat, a probe when the matrix register is empty
  assign offered.prefetch = !c4_valid;
  assign offered.noline = c4_valid & c4_noline;
  assign offered.line = c4_valid ? beat_line : pf_line;
  assign offered.lane_mask = {8{c4_valid}} & beat_mask;
  assign offered.err_mask = {8{c4_valid & c4_first}} & c4_err;
  assign offered.word = {40{c4_valid}} & c4_word;
  assign offered.bytes = {16{c4_valid}} & c4_byte;
  assign offered.format = {3{c4_valid}} & c4_format;
  assign offered.last = c4_valid & c4_last;
  assign offered.stream = c4_valid ? c4_stream : pf_stream;
  assign offered_train = beat_go & c4_first & !c4_noline;

  // Lookup register and its skid register
  assign lookup_free = !lk_valid | lk_ready;
  assign lookup_load = lookup_free & (skid_valid | offer);
  assign skid_load = !lookup_free & offer;

  vaf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (test_enable),
    .gclk        (lookup_clk)
  );

  vaf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gclk        (skid_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup <= skid_valid ? skid : offered;
  end

  always_ff @(posedge skid_clk) begin
    skid <= offered;
    skid_train <= offered_train;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      skid_valid <= 1'b0;
      train_valid <= 1'b0;
    end else begin
      lk_valid <= !lookup_free | skid_valid | offer;
      skid_valid <= !lookup_free & (skid_valid | offer);
      train_valid <= lookup_load & (skid_valid ? skid_train : offered_train);
    end
  end

  assign lk_prefetch = lookup.prefetch;
  assign lk_noline = lookup.noline;
  assign lk_line = lookup.line;
  assign lk_lane_mask = lookup.lane_mask;
  assign lk_err_mask = lookup.err_mask;
  assign lk_word = lookup.word;
  assign lk_byte = lookup.bytes;
  assign lk_format = lookup.format;
  assign lk_last = lookup.last;
  assign lk_stream = lookup.stream;

endmodule
