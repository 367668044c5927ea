// Tag pipeline. A lookup reads the four tag ways and its set's line state in
// its issue cycle and is resolved in the next cycle, with the allocation,
// line-state write, fill and clear of the cycle between forwarded over what it
// read; the new line state goes to the set named by a one-hot register.
// A lookup that must wait stays in the compare register with its way matches
// saved; the maintenance controller drains the cache for invalidate and MBIST.
module vaf_tag_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        lk_valid,
  output logic        lk_ready,
  input  logic        lk_prefetch,
  input  logic        lk_noline,
  input  logic [32:0] lk_line,
  input  logic [7:0]  lk_lane_mask,
  input  logic [7:0]  lk_err_mask,
  input  logic [39:0] lk_word,
  input  logic [15:0] lk_byte,
  input  logic [2:0]  lk_format,
  input  logic        lk_last,

  input  logic        hw_accept,
  input  logic        ret_last_accept,
  input  logic        ctl_invalidate,
  output logic        maint_block,
  output logic        st_invalidate_busy,
  output logic        st_idle,
  output logic        ev_hit,
  output logic        ev_miss,
  output logic        ev_prefetch,
  output logic        ev_parity,

  input  logic        mbist_req,
  output logic        mbist_grant,
  input  logic        mbist_exit,

  output logic        miss_valid,
  output logic [5:0]  miss_set,
  output logic [1:0]  miss_way,
  output logic [26:0] miss_tag,
  output logic [3:0]  miss_sectors,
  input  logic        miss_room,
  input  logic        miss_empty,

  output logic        enq_valid,
  output logic [6:0]  enq_seq,
  output logic        enq_ready,
  output logic [5:0]  enq_set,
  output logic [1:0]  enq_way,
  output logic [3:0]  enq_need,
  output logic [75:0] enq_beat,
  input  logic [6:0]  retire_seq,
  input  logic [5:0]  head_set,
  input  logic [1:0]  head_way,
  output logic [7:0]  head_state,

  input  logic        fill_valid,
  input  logic [5:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic [1:0]  fill_sector,
  input  logic        fill_error,
  input  logic        fill_write,
  input  logic        fill_idle,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  localparam logic [1:0] MAINT_IDLE = 2'd0;
  localparam logic [1:0] MAINT_DRAIN = 2'd1;
  localparam logic [1:0] MAINT_CLEAR = 2'd2;
  localparam logic [1:0] MAINT_GRANT = 2'd3;

  logic        run;
  logic        lk_accept;
  logic [3:0]  lk_need;
  logic        lk_parity;
  logic [75:0] lk_beat;

  logic        wr_valid;
  logic [5:0]  wr_set;
  logic [1:0]  wr_way;
  logic [26:0] wr_tag;
  logic        wr_parity;

  logic [5:0]  tag_addr;
  logic [27:0] tag_wdata;
  logic [3:0][27:0] tag_rdata;

  logic        cmp_valid;
  logic        cmp_prefetch;
  logic        cmp_noline;
  logic [32:0] cmp_line;
  logic [3:0]  cmp_need;
  logic        cmp_parity;
  logic [75:0] cmp_beat;
  logic        cmp_fresh;
  logic [3:0]  cmp_match_saved;
  logic [3:0]  cmp_parity_bad_saved;

  logic        skid_valid;
  logic        skid_prefetch;
  logic        skid_noline;
  logic [32:0] skid_line;
  logic [3:0]  skid_need;
  logic        skid_parity;
  logic [75:0] skid_beat;
  logic        skid_fresh;
  logic [3:0]  skid_match_saved;
  logic [3:0]  skid_parity_bad_saved;

  logic [5:0]  cmp_set;
  logic [26:0] cmp_tag;
  logic [26:0] fresh_tag;
  logic        fresh_parity;
  logic [3:0]  fresh_match;
  logic [3:0]  fresh_parity_bad;
  logic [3:0]  cmp_forward;
  logic        cmp_forward_equal;
  logic [3:0]  cmp_match;
  logic [3:0]  cmp_parity_bad;

  logic [63:0][31:0] all_state;
  logic [63:0][2:0]  all_lru;
  logic [63:0][27:0] all_last_use;
  logic [63:0][3:0]  all_retired;
  logic [31:0] set_state;
  logic [2:0]  set_lru;
  logic [27:0] set_last_use;
  logic [3:0]  set_retired;

  logic [5:0]  read_set;
  logic [63:0] read_onehot;
  logic [63:0] head_onehot;
  logic [3:0]  head_way_onehot;
  logic [31:0] read_state;
  logic [2:0]  read_lru;
  logic [27:0] read_last_use;
  logic [3:0]  read_retired;
  logic        compare_write;
  logic        read_written;
  logic [15:0] fill_sector_hit;
  logic        fill_next;
  logic [15:0] fill_next_sectors;
  logic [63:0] cmp_onehot;
  logic [31:0] issue_state;
  logic [2:0]  issue_lru;
  logic [27:0] issue_last_use;
  logic [3:0]  issue_retired;
  logic        use_written;
  logic [31:0] written_state;
  logic [2:0]  written_lru;
  logic [27:0] written_last_use;
  logic [3:0]  written_retired;
  logic [15:0] fill_sectors;
  logic        fill_sectors_error;
  logic        clear_here;

  logic [6:0]  next_seq;
  logic [6:0]  window;
  logic        queue_full;
  logic        retire_first;
  logic [3:0]  retire_not_after;
  logic [3:0]  before_next;
  logic [3:0]  in_window;
  logic [3:0]  way_live;
  logic [3:0]  way_pending;
  logic [3:0]  way_empty;
  logic [3:0]  way_error;
  logic [3:0]  need_valid;
  logic [3:0]  need_error;
  logic [3:0][3:0] way_request;
  logic [3:0]  eligible;
  logic [3:0]  empty_eligible;
  logic [1:0]  plru_way;
  logic [1:0]  victim;
  logic        any_eligible;

  logic [3:0]  hit_blocked;
  logic        miss_blocked;
  logic        hit;
  logic [3:0]  hit_select;
  logic [1:0]  hit_way;
  logic        hit_ready;
  logic [3:0]  line_request;
  logic        demand;
  logic        blocked;
  logic        stall;
  logic        advance;
  logic [3:0]  act_way;
  logic        line_act;
  logic        allocate;
  logic [1:0]  access_way;
  logic        cmp_free;
  logic        copy_clk;

  logic [31:0] new_state;
  logic [2:0]  new_lru;
  logic [27:0] new_last_use;
  logic [3:0]  last_use_write;
  logic [3:0]  new_retired;
  logic        line_clear;

  logic [5:0]  scrub_set;
  logic [63:0] scrub_onehot;
  logic [27:0] scrub_last_use;
  logic [3:0]  scrub_retired;

  logic [1:0]  maint_state;
  logic        maint_mbist;
  logic [1:0]  maint_settle;
  logic        inv_pending;
  logic [7:0]  hw_count;
  logic        drained;
  logic        quiet;

  // out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= 1'b1;
    end
  end

  // issue stage
  assign quiet = (maint_state == MAINT_CLEAR) || (maint_state == MAINT_GRANT) || ((maint_state == MAINT_DRAIN) && (hw_count == 8'd0));
  assign lk_ready = run && !wr_valid && !skid_valid && !quiet;
  assign lk_accept = lk_valid && lk_ready;
  assign lk_parity = ^lk_line[32:6];
  assign lk_beat = {lk_last, lk_format, lk_byte, lk_word, lk_err_mask, lk_lane_mask};

  always_comb begin
    lk_need = 4'h0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) begin
        if (lk_lane_mask[i] && (lk_word[5*i+3 +: 2] == 2'(s))) begin
          lk_need[s] = 1'b1;
        end
      end
    end
    if (lk_prefetch) begin
      lk_need = 4'hf;
    end
  end

  // tag macros, written in the cycle after an allocation
  assign tag_addr = wr_valid ? wr_set : lk_line[5:0];
  assign tag_wdata = {wr_parity, wr_tag};

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic way_ce;
    assign way_ce = wr_valid ? (wr_way == 2'(w)) : (lk_accept && !lk_noline);

    vaf_tag_ram u_tag_ram (
      .clk         (clk),
      .ce          (way_ce),
      .we          (wr_valid),
      .addr        (tag_addr),
      .wdata       (tag_wdata),
      .rdata       (tag_rdata[w]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[w])
    );
  end

  // way match
  // The stored parity bit is compared with the lookup's own parity, so a
  // way with a parity error never matches and the XOR tree stays off the path.
  assign cmp_set = cmp_line[5:0];
  assign cmp_tag = cmp_line[32:6];
  assign fresh_tag = skid_fresh ? skid_line[32:6] : cmp_tag;
  assign fresh_parity = skid_fresh ? skid_parity : cmp_parity;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fresh_match[w] = (tag_rdata[w] == {fresh_parity, fresh_tag});
      fresh_parity_bad[w] = ^tag_rdata[w];
    end
  end

  // allocation forwarding
  // The allocation written this cycle replaces whatever the way held when the
  // lookup read its tags.
  assign cmp_forward_equal = (wr_tag == cmp_tag);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      cmp_forward[w] = wr_valid && (wr_set == cmp_set) && (wr_way == 2'(w));
      if (cmp_forward[w]) begin
        cmp_match[w] = cmp_forward_equal;
      end else if (cmp_fresh) begin
        cmp_match[w] = fresh_match[w];
      end else begin
        cmp_match[w] = cmp_match_saved[w];
      end
      cmp_parity_bad[w] = (cmp_fresh ? fresh_parity_bad[w] : cmp_parity_bad_saved[w]) && !cmp_forward[w];
    end
  end

  // line state read for the next compare
  // The next compare set is the skid set, else the issue set, unless the
  // compare stalls and keeps its own. What lands on the flops at the end of
  // this cycle is applied in the compare cycle, off the late outcome.
  assign read_set = skid_valid ? skid_line[5:0] : lk_line[5:0];
  assign read_onehot = 64'd1 << read_set;
  assign compare_write = cmp_valid && !cmp_noline;
  assign read_written = !cmp_free || (compare_write && (read_set == cmp_set));
  assign fill_next = fill_write && (cmp_free ? (fill_set == read_set) : (fill_set == cmp_set));

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < 4; s++) begin
        fill_sector_hit[4*w+s] = (fill_way == 2'(w)) && (fill_sector == 2'(s));
      end
    end
  end

  assign fill_next_sectors = fill_next ? fill_sector_hit : 16'h0;

  // The read is an AND-OR over the decoded set, which spreads the fan-out of
  // the set bits over 64 decoder outputs.
  always_comb begin
    read_state = '0;
    read_lru = '0;
    read_last_use = '0;
    read_retired = '0;
    for (int i = 0; i < 64; i++) begin
      if (read_onehot[i]) begin
        read_state = read_state | all_state[i];
        read_lru = read_lru | all_lru[i];
        read_last_use = read_last_use | all_last_use[i];
        read_retired = read_retired | all_retired[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= '0;
      issue_lru <= '0;
      issue_last_use <= '0;
      issue_retired <= '0;
      use_written <= 1'b0;
      fill_sectors <= '0;
      clear_here <= 1'b0;
    end else begin
      issue_state <= read_state;
      issue_lru <= read_lru;
      issue_last_use <= read_last_use;
      // The scrub's write of this cycle is taken along, so the compare never sees a
      // flag later than the flops.
      issue_retired <= read_retired | ((scrub_set == read_set) ? scrub_retired : 4'h0);
      use_written <= read_written;
      fill_sectors <= fill_next_sectors;
      clear_here <= line_clear;
    end
  end

  always_ff @(posedge clk) begin
    written_state <= new_state;
    written_lru <= new_lru;
    written_last_use <= new_last_use;
    written_retired <= new_retired;
    fill_sectors_error <= fill_error;
  end

  always_ff @(posedge clk) begin
    if (cmp_free) begin
      cmp_onehot <= read_onehot;
    end
  end

  // line state of the compare set
  // This equals the set's flops: the last compare's write when it had the
  // same set or stalled, then the fill and the clear that landed with it.
  always_comb begin
    set_state = use_written ? written_state : issue_state;
    set_lru = use_written ? written_lru : issue_lru;
    set_last_use = use_written ? written_last_use : issue_last_use;
    set_retired = use_written ? written_retired : issue_retired;
    for (int k = 0; k < 16; k++) begin
      if (fill_sectors[k]) begin
        set_state[2*k +: 2] = fill_sectors_error ? ERROR : VALID;
      end
    end
    if (clear_here) begin
      set_state = '0;
      set_lru = '0;
    end
  end

  // head sector states, an AND-OR over the decoded set and way like the read
  assign head_onehot = 64'd1 << head_set;
  assign head_way_onehot = 4'd1 << head_way;

  always_comb begin
    head_state = 8'h0;
    for (int i = 0; i < 64; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (head_onehot[i] && head_way_onehot[w]) begin
          head_state = head_state | all_state[i][8*w +: 8];
        end
      end
    end
  end

  // eviction window [retire, next)
  // Membership takes three compares instead of a subtraction and a compare,
  // to shorten the path from retire_seq.
  assign window = next_seq - retire_seq;
  assign queue_full = (window >= 7'd64);
  assign retire_first = (retire_seq <= next_seq);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      retire_not_after[w] = (retire_seq <= set_last_use[7*w +: 7]);
      before_next[w] = (set_last_use[7*w +: 7] < next_seq);
      if (retire_first) begin
        in_window[w] = retire_not_after[w] && before_next[w];
      end else begin
        in_window[w] = retire_not_after[w] || before_next[w];
      end
      way_live[w] = in_window[w] && !set_retired[w];
      way_pending[w] = 1'b0;
      way_empty[w] = 1'b1;
      way_error[w] = 1'b0;
      need_valid[w] = 1'b1;
      need_error[w] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        logic [1:0] state;
        state = set_state[8*w+2*s +: 2];
        way_pending[w] = way_pending[w] || (state == PENDING);
        way_empty[w] = way_empty[w] && (state == INVALID);
        way_error[w] = way_error[w] || (state == ERROR);
        need_valid[w] = need_valid[w] && (!cmp_need[s] || (state == VALID));
        need_error[w] = need_error[w] || (cmp_need[s] && (state == ERROR));
        way_request[w][s] = cmp_need[s] && ((state == INVALID) || (state == ERROR));
      end
      // A way with every sector invalid holds nothing that a queued lookup could read, so
      // its last-use number, left over from before an invalidate, does not protect it.
      eligible[w] = !way_pending[w] && (way_empty[w] || !way_live[w]);
    end
  end

  // retired-flag scrub
  // A last-use number goes stale when the sequence wraps, so that an old number can
  // fall inside the window again. The scrub visits one set a cycle and flags every way
  // whose number lies outside [retire, next), which can only be a retired lookup's.
  // It always comes in time: once retire_seq passes n, next_seq is at most n+65
  // because the window never exceeds 64 (queue_full), and n is back inside only when
  // next_seq reaches n+129. That takes 64 lookups, at most one a cycle, and in any
  // 64 cycles the scrub visits every set once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_set <= 6'd0;
    end else begin
      scrub_set <= scrub_set + 6'd1;
    end
  end

  assign scrub_onehot = 64'd1 << scrub_set;

  always_comb begin
    scrub_last_use = '0;
    for (int i = 0; i < 64; i++) begin
      if (scrub_onehot[i]) begin
        scrub_last_use = scrub_last_use | all_last_use[i];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [6:0] number;
      number = scrub_last_use[7*w +: 7];
      if (retire_first) begin
        scrub_retired[w] = !((retire_seq <= number) && (number < next_seq));
      end else begin
        scrub_retired[w] = !((retire_seq <= number) || (number < next_seq));
      end
    end
  end

  // victim: an empty way first, then the pseudo-LRU way, then any eligible way
  assign empty_eligible = eligible & way_empty;
  assign plru_way = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};
  assign any_eligible = |eligible;

  always_comb begin
    victim = 2'd0;
    if (|empty_eligible) begin
      for (int w = 3; w >= 0; w--) begin
        if (empty_eligible[w]) begin
          victim = 2'(w);
        end
      end
    end else if (eligible[plru_way]) begin
      victim = plru_way;
    end else begin
      for (int w = 3; w >= 0; w--) begin
        if (eligible[w]) begin
          victim = 2'(w);
        end
      end
    end
  end

  // blocking, for a hit in each way and for a miss
  // These are settled before the way matches arrive, which only select one.
  // A blocked demand lookup stalls and a blocked probe is dropped. A demand
  // lookup that finds a needed sector in error waits here until every older
  // lookup of the line has retired, then requests it again.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (cmp_prefetch) begin
        hit_blocked[w] = way_error[w] || ((|way_request[w]) && !miss_room);
      end else begin
        hit_blocked[w] = (need_error[w] && way_live[w]) || ((|way_request[w]) && !miss_room) || queue_full;
      end
    end
  end

  assign miss_blocked = !any_eligible || ((|cmp_need) && !miss_room) || (!cmp_prefetch && queue_full);

  // hit select, lowest matching way
  // A match on a way with no valid sector is still a hit: its tag is the line's, so the
  // needed sectors are read into it without an eviction.
  assign hit = |cmp_match;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_select[w] = cmp_match[w];
      for (int v = 0; v < w; v++) begin
        hit_select[w] = hit_select[w] && !cmp_match[v];
      end
    end
  end

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (cmp_match[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // outcome
  assign demand = cmp_valid && !cmp_prefetch && !cmp_noline;
  assign hit_ready = hit && need_valid[hit_way];
  assign line_request = hit ? way_request[hit_way] : cmp_need;
  assign blocked = hit ? (|(hit_select & hit_blocked)) : miss_blocked;
  assign stall = (demand && blocked) || (cmp_valid && cmp_noline && queue_full);
  assign advance = cmp_valid && !stall;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (hit) begin
        act_way[w] = cmp_valid && !cmp_noline && hit_select[w] && !hit_blocked[w];
      end else begin
        act_way[w] = cmp_valid && !cmp_noline && !miss_blocked && (victim == 2'(w));
      end
    end
  end

  assign line_act = |act_way;
  assign allocate = line_act && !hit;
  assign access_way = hit ? hit_way : victim;

  // new line state of the compare set
  // Only the acting way changes: a hit marks the sectors it requests, a miss
  // also invalidates the rest of the victim.
  always_comb begin
    new_state = set_state;
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < 4; s++) begin
        if (act_way[w] && (hit ? way_request[w][s] : cmp_need[s])) begin
          new_state[8*w+2*s +: 2] = PENDING;
        end else if (act_way[w] && !hit) begin
          new_state[8*w+2*s +: 2] = INVALID;
        end
      end
    end
  end

  always_comb begin
    new_lru = set_lru;
    if (act_way[2] || act_way[3]) begin
      new_lru[0] = 1'b0;
      new_lru[2] = act_way[2];
    end else if (act_way[0] || act_way[1]) begin
      new_lru[0] = 1'b1;
      new_lru[1] = act_way[0];
    end
  end

  assign last_use_write = act_way & {4{!cmp_prefetch}};

  always_comb begin
    new_last_use = set_last_use;
    for (int w = 0; w < 4; w++) begin
      if (last_use_write[w]) begin
        new_last_use[7*w +: 7] = next_seq;
      end
    end
  end

  // The scrub's flags of this cycle are merged before the written ways are
  // cleared, so a new number wins over the scrub.
  assign new_retired = (set_retired | ((scrub_set == cmp_set) ? scrub_retired : 4'h0)) & ~last_use_write;

  // line state flops, one clock gate a set
  // fill_write arrives late from the fill unit, so it is kept to the last
  // gates, after the fill set and sector are decoded.
  assign line_clear = (maint_state == MAINT_CLEAR) || mbist_exit;

  for (genvar i = 0; i < 64; i++) begin : g_set
    logic       set_enable;
    logic       set_clk;
    logic       compare_here;
    logic       scrub_here;
    logic       fill_set_write;
    logic [31:0] state_next;
    logic [31:0] state_q;
    logic [2:0]  lru_q;
    logic [27:0] last_use_q;
    logic [3:0]  retired_q;

    assign compare_here = compare_write && cmp_onehot[i];
    assign scrub_here = scrub_onehot[i];
    assign fill_set_write = fill_write && (fill_set == 6'(i));
    assign set_enable = !rst_n || line_clear || compare_here || scrub_here || (fill_valid && (fill_set == 6'(i)));

    vaf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (set_enable),
      .test_enable (test_enable),
      .gclk        (set_clk)
    );

    always_comb begin
      state_next = compare_here ? new_state : state_q;
      for (int k = 0; k < 16; k++) begin
        if (fill_set_write && fill_sector_hit[k]) begin
          state_next[2*k +: 2] = fill_error ? ERROR : VALID;
        end
      end
    end

    always_ff @(posedge set_clk) begin
      if (!rst_n || line_clear) begin
        state_q <= '0;
        lru_q <= '0;
      end else begin
        state_q <= state_next;
        if (compare_here) begin
          lru_q <= new_lru;
        end
      end
    end

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        last_use_q <= '0;
      end else if (compare_here) begin
        last_use_q <= new_last_use;
      end
    end

    // A compare loads new_retired, as it loads new_last_use, so that the late
    // way select drives no extra fan-out of 64.
    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        retired_q <= '0;
      end else if (compare_here) begin
        retired_q <= new_retired;
      end else if (scrub_here) begin
        retired_q <= retired_q | scrub_retired;
      end
    end

    assign all_state[i] = state_q;
    assign all_lru[i] = lru_q;
    assign all_last_use[i] = last_use_q;
    assign all_retired[i] = retired_q;
  end

  // compare and skid registers
  assign cmp_free = !cmp_valid || advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      skid_valid <= 1'b0;
      cmp_fresh <= 1'b0;
      skid_fresh <= 1'b0;
    end else if (cmp_free) begin
      cmp_valid <= skid_valid || lk_accept;
      cmp_fresh <= !skid_valid && lk_accept;
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
    end else begin
      cmp_fresh <= 1'b0;
      skid_valid <= skid_valid || lk_accept;
      skid_fresh <= lk_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_free) begin
      if (skid_valid) begin
        cmp_prefetch <= skid_prefetch;
        cmp_noline <= skid_noline;
        cmp_line <= skid_line;
        cmp_need <= skid_need;
        cmp_parity <= skid_parity;
        cmp_beat <= skid_beat;
        cmp_match_saved <= skid_fresh ? fresh_match : skid_match_saved;
        cmp_parity_bad_saved <= skid_fresh ? fresh_parity_bad : skid_parity_bad_saved;
      end else begin
        cmp_prefetch <= lk_prefetch;
        cmp_noline <= lk_noline;
        cmp_line <= lk_line;
        cmp_need <= lk_need;
        cmp_parity <= lk_parity;
        cmp_beat <= lk_beat;
      end
    end else begin
      cmp_match_saved <= cmp_match;
      cmp_parity_bad_saved <= cmp_parity_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && lk_accept) begin
      skid_prefetch <= lk_prefetch;
      skid_noline <= lk_noline;
      skid_line <= lk_line;
      skid_need <= lk_need;
      skid_parity <= lk_parity;
      skid_beat <= lk_beat;
    end
    // The skid register fills only while the compare stage stalls, and no
    // allocation is written then, so its matches need no forwarding.
    if (skid_fresh) begin
      skid_match_saved <= fresh_match;
      skid_parity_bad_saved <= fresh_parity_bad;
    end
  end

  // tag write, miss request and enqueue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      miss_valid <= 1'b0;
      enq_valid <= 1'b0;
      next_seq <= 7'd0;
    end else begin
      wr_valid <= allocate;
      miss_valid <= line_act && (|line_request);
      enq_valid <= advance && !cmp_prefetch;
      if (advance && !cmp_prefetch) begin
        next_seq <= next_seq + 7'd1;
      end
    end
  end

  // The copies of the compare line and beat matter only after a valid compare, so
  // their gate opens on cmp_valid. The outcome fields stay on the free clock,
  // because they settle late in the cycle.
  vaf_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (cmp_valid),
    .test_enable (test_enable),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    wr_set <= cmp_set;
    wr_tag <= cmp_tag;
    wr_parity <= cmp_parity;
    miss_set <= cmp_set;
    miss_tag <= cmp_tag;
    enq_set <= cmp_set;
    enq_beat <= cmp_beat;
  end

  always_ff @(posedge clk) begin
    wr_way <= victim;
    miss_way <= access_way;
    miss_sectors <= line_request;
    enq_seq <= next_seq;
    enq_ready <= cmp_noline || hit_ready;
    enq_way <= access_way;
    enq_need <= cmp_noline ? 4'h0 : cmp_need;
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_prefetch <= 1'b0;
      ev_parity <= 1'b0;
    end else begin
      ev_hit <= advance && demand && hit_ready;
      ev_miss <= advance && demand && !hit_ready;
      ev_prefetch <= line_act && cmp_prefetch && (|line_request);
      ev_parity <= advance && !cmp_noline && (|(cmp_parity_bad & ~way_empty));
    end
  end

  // half-warps in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_count <= 8'd0;
    end else begin
      hw_count <= hw_count + {7'd0, hw_accept} - {7'd0, ret_last_accept};
    end
  end

  // maintenance controller
  // The drain check waits three cycles after entry so that a half-warp the
  // request port took just before maint_block rose is counted first.
  assign drained = (maint_settle == 2'd3) && (hw_count == 8'd0) && !cmp_valid && !skid_valid && !wr_valid && !enq_valid && (next_seq == retire_seq) && miss_empty && fill_idle;
  assign maint_block = inv_pending || mbist_req || (maint_state != MAINT_IDLE);
  assign mbist_grant = (maint_state == MAINT_GRANT);
  assign st_invalidate_busy = inv_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_state <= MAINT_IDLE;
      maint_mbist <= 1'b0;
      maint_settle <= 2'd0;
      inv_pending <= 1'b0;
    end else begin
      if (ctl_invalidate) begin
        inv_pending <= 1'b1;
      end
      case (maint_state)
        MAINT_IDLE: begin
          maint_settle <= 2'd0;
          if (inv_pending) begin
            maint_state <= MAINT_DRAIN;
            maint_mbist <= 1'b0;
          end else if (mbist_req) begin
            maint_state <= MAINT_DRAIN;
            maint_mbist <= 1'b1;
          end
        end
        MAINT_DRAIN: begin
          if (maint_settle != 2'd3) begin
            maint_settle <= maint_settle + 2'd1;
          end
          if (maint_mbist && !mbist_req) begin
            maint_state <= MAINT_IDLE;
          end else if (drained) begin
            maint_state <= maint_mbist ? MAINT_GRANT : MAINT_CLEAR;
          end
        end
        MAINT_CLEAR: begin
          inv_pending <= ctl_invalidate;
          maint_state <= MAINT_IDLE;
        end
        default: begin
          if (!mbist_req) begin
            maint_state <= MAINT_IDLE;
          end
        end
      endcase
    end
  end

  // idle status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= (hw_count == 8'd0) && !cmp_valid && !skid_valid && !wr_valid && !enq_valid && (next_seq == retire_seq) && miss_empty && fill_idle;
    end
  end

endmodule
