// Miss status table. Each entry follows one cache line by {set, way} and holds
// the sectors still to be requested from L2 and those read but not returned.
// A request from the tag pipe merges into the entry of its line or takes the
// lowest free entry, and sector reads leave on AR one a cycle, round-robin.
module vaf_miss_table #(
  parameter int N_MSHR = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        miss_valid,
  input  logic [5:0]  miss_set,
  input  logic [1:0]  miss_way,
  input  logic [26:0] miss_tag,
  input  logic [3:0]  miss_sectors,
  output logic        miss_room,
  output logic        miss_empty,
  output logic        mshr_low,

  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [39:0] ar_addr,
  output logic [7:0]  ar_id,

  input  logic [5:0]  rid_entry,
  input  logic [1:0]  rid_sector,
  output logic        rid_hit,
  output logic [5:0]  rid_set,
  output logic [1:0]  rid_way,
  input  logic        rid_retire
);

  localparam int COUNT_BITS = $clog2(N_MSHR + 1);

  logic [N_MSHR-1:0] entry_valid;
  logic [N_MSHR-1:0] entry_free;
  logic [N_MSHR-1:0] allocate_onehot;
  logic [N_MSHR-1:0] cam_hit;
  logic [N_MSHR-1:0] target;
  logic [N_MSHR-1:0] candidate;
  logic [N_MSHR-1:0][3:0]  entry_request;
  logic [N_MSHR-1:0][3:0]  entry_outstanding;
  logic [N_MSHR-1:0][5:0]  entry_set;
  logic [N_MSHR-1:0][1:0]  entry_way;
  logic [N_MSHR-1:0][26:0] entry_tag;

  logic        merge;
  logic [5:0]  rr_pointer;
  logic [5:0]  pick;
  logic [1:0]  pick_sector;
  logic        ar_load;
  logic        ar_clk;
  logic [COUNT_BITS-1:0] free_now;
  logic [COUNT_BITS-1:0] free_count;
  logic        miss_valid_last;

  // lookup by {set, way}
  always_comb begin
    for (int e = 0; e < N_MSHR; e++) begin
      entry_valid[e] = (|entry_request[e]) || (|entry_outstanding[e]);
      cam_hit[e] = entry_valid[e] && (entry_set[e] == miss_set) && (entry_way[e] == miss_way);
    end
  end

  assign entry_free = ~entry_valid;
  assign merge = |cam_hit;

  always_comb begin
    allocate_onehot = '0;
    for (int e = N_MSHR - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        allocate_onehot = '0;
        allocate_onehot[e] = 1'b1;
      end
    end
  end

  assign target = merge ? cam_hit : allocate_onehot;

  // round-robin read pick
  always_comb begin
    for (int e = 0; e < N_MSHR; e++) begin
      candidate[e] = |entry_request[e];
    end
  end

  always_comb begin
    pick = 6'd0;
    for (int e = N_MSHR - 1; e >= 0; e--) begin
      if (candidate[e]) begin
        pick = 6'(e);
      end
    end
    for (int e = N_MSHR - 1; e >= 0; e--) begin
      if (candidate[e] && (6'(e) >= rr_pointer)) begin
        pick = 6'(e);
      end
    end
  end

  always_comb begin
    logic [3:0] request;
    request = 4'h0;
    for (int e = 0; e < N_MSHR; e++) begin
      if (pick == 6'(e)) begin
        request = entry_request[e];
      end
    end
    pick_sector = 2'd3;
    for (int s = 2; s >= 0; s--) begin
      if (request[s]) begin
        pick_sector = 2'(s);
      end
    end
  end

  assign ar_load = (|candidate) && (!ar_valid || ar_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      rr_pointer <= 6'd0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
      rr_pointer <= (pick == 6'(N_MSHR - 1)) ? 6'd0 : pick + 6'd1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  vaf_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (test_enable),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    for (int e = 0; e < N_MSHR; e++) begin
      if (pick == 6'(e)) begin
        ar_addr <= {entry_tag[e], entry_set[e], pick_sector, 5'd0};
      end
    end
    ar_id <= {pick, pick_sector};
  end

  // entry state bits
  for (genvar e = 0; e < N_MSHR; e++) begin : g_entry
    logic       address_clk;
    logic [3:0] request_q;
    logic [3:0] outstanding_q;
    logic [3:0] request_next;
    logic [3:0] outstanding_next;
    logic [5:0] set_q;
    logic [1:0] way_q;
    logic [26:0] tag_q;

    always_comb begin
      request_next = request_q;
      outstanding_next = outstanding_q;
      if (miss_valid && target[e]) begin
        request_next = request_next | miss_sectors;
      end
      if (ar_load && (pick == 6'(e))) begin
        request_next[pick_sector] = 1'b0;
        outstanding_next[pick_sector] = 1'b1;
      end
      if (rid_retire && (rid_entry == 6'(e))) begin
        outstanding_next[rid_sector] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_q <= 4'h0;
        outstanding_q <= 4'h0;
      end else begin
        request_q <= request_next;
        outstanding_q <= outstanding_next;
      end
    end

    // The line address is loaded into the lowest free entry on every request,
    // which keeps the gate enable off the merge decision; a merge leaves
    // that entry free.
    vaf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (miss_valid && allocate_onehot[e]),
      .test_enable (test_enable),
      .gclk        (address_clk)
    );

    always_ff @(posedge address_clk) begin
      set_q <= miss_set;
      way_q <= miss_way;
      tag_q <= miss_tag;
    end

    assign entry_request[e] = request_q;
    assign entry_outstanding[e] = outstanding_q;
    assign entry_set[e] = set_q;
    assign entry_way[e] = way_q;
    assign entry_tag[e] = tag_q;
  end

  // R beat lookup
  always_comb begin
    rid_hit = 1'b0;
    rid_set = 6'd0;
    rid_way = 2'd0;
    for (int e = 0; e < N_MSHR; e++) begin
      if (rid_entry == 6'(e)) begin
        rid_hit = entry_outstanding[e][rid_sector];
        rid_set = entry_set[e];
        rid_way = entry_way[e];
      end
    end
  end

  // free entries
  // The count is registered, so room for a new request also subtracts the
  // requests of this cycle and the last one, which it does not show yet.
  always_comb begin
    free_now = '0;
    for (int e = 0; e < N_MSHR; e++) begin
      free_now = free_now + COUNT_BITS'(entry_free[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_BITS'(N_MSHR);
      miss_valid_last <= 1'b0;
      mshr_low <= 1'b0;
    end else begin
      free_count <= free_now;
      miss_valid_last <= miss_valid;
      mshr_low <= (free_now < COUNT_BITS'(4));
    end
  end

  assign miss_room = (free_count > (COUNT_BITS'(miss_valid) + COUNT_BITS'(miss_valid_last)));
  assign miss_empty = !(|entry_valid) && !miss_valid;

endmodule
