// Fill path. R beats go from the L2 port's R flop into a two-entry fill
// buffer, placed by the miss table entry that arid names. The oldest entry
// writes its sector's two banks and sets the sector state to valid or error,
// giving way to the queue head's bank reads until it has waited two cycles.
module vaf_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         r_valid,
  output logic         r_ready,
  input  logic [255:0] r_data,
  input  logic [7:0]   r_id,
  input  logic [1:0]   r_resp,

  output logic [5:0]   rid_entry,
  output logic [1:0]   rid_sector,
  input  logic         rid_hit,
  input  logic [5:0]   rid_set,
  input  logic [1:0]   rid_way,
  output logic         rid_retire,

  output logic         fill_valid,
  output logic         fill_force,
  output logic [5:0]   fill_set,
  output logic [1:0]   fill_way,
  output logic [1:0]   fill_sector,
  output logic         fill_error,
  output logic         fill_write,
  output logic         fill_idle,
  input  logic [3:0]   read_sectors,

  output logic [7:0]   bk_wr_en,
  output logic [7:0]   bk_wr_addr,
  output logic [255:0] bk_wr_data,
  output logic [255:0] byp_data,

  output logic         ev_slverr,
  output logic         ev_decerr,
  output logic         ev_bad_rid
);

  logic [1:0]  count;
  logic        head;
  logic        write_slot;
  logic [1:0]  wait_count;
  logic        last_slot;
  logic        take;
  logic        push;
  logic [1:0][5:0] slot_set;
  logic [1:0][1:0] slot_way;
  logic [1:0][1:0] slot_sector;
  logic [1:0]      slot_error;
  logic [1:0][255:0] slot_data;

  // R beat intake
  assign r_ready = (count != 2'd2);
  assign take = r_valid && r_ready;
  assign rid_entry = r_id[7:2];
  assign rid_sector = r_id[1:0];
  assign push = take && rid_hit;
  assign rid_retire = push;
  assign write_slot = head ^ (count == 2'd1);

  // buffer slots
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_load;
    logic slot_clk;
    logic [5:0] set_q;
    logic [1:0] way_q;
    logic [1:0] sector_q;
    logic error_q;
    logic [255:0] data_q;

    assign slot_load = take && (write_slot == 1'(k));

    vaf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      set_q <= rid_set;
      way_q <= rid_way;
      sector_q <= rid_sector;
      error_q <= r_resp[1];
      data_q <= r_data;
    end

    assign slot_set[k] = set_q;
    assign slot_way[k] = way_q;
    assign slot_sector[k] = sector_q;
    assign slot_error[k] = error_q;
    assign slot_data[k] = data_q;
  end

  // oldest entry
  assign fill_valid = (count != 2'd0);
  assign fill_idle = (count == 2'd0);
  assign fill_set = slot_set[head];
  assign fill_way = slot_way[head];
  assign fill_sector = slot_sector[head];
  assign fill_error = slot_error[head];
  assign fill_force = (wait_count == 2'd2);

  // bank write
  // An error response writes no bank, so it never waits for the head.
  assign fill_write = fill_valid && (fill_error || fill_force || !read_sectors[fill_sector]);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bk_wr_en[2*s] = fill_write && !fill_error && (fill_sector == 2'(s));
      bk_wr_en[2*s+1] = fill_write && !fill_error && (fill_sector == 2'(s));
    end
  end

  assign bk_wr_addr = {fill_set, fill_way};
  assign bk_wr_data = slot_data[head];

  // The slot written last cycle is not reloaded before the end of this one,
  // so it still holds the bypass data.
  assign byp_data = slot_data[last_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
      wait_count <= 2'd0;
      last_slot <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, fill_write};
      if (fill_write) begin
        head <= !head;
        last_slot <= head;
        wait_count <= 2'd0;
      end else if (fill_valid && (wait_count != 2'd2)) begin
        wait_count <= wait_count + 2'd1;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_slverr <= 1'b0;
      ev_decerr <= 1'b0;
      ev_bad_rid <= 1'b0;
    end else begin
      ev_slverr <= take && (r_resp == 2'd2);
      ev_decerr <= take && (r_resp == 2'd3);
      ev_bad_rid <= take && !rid_hit;
    end
  end

endmodule
