// AXI4 read port toward L2.
// Every AR request from the miss table is written into a two-entry buffer, and the output
// flops load the oldest one not yet shown while holding on l2_arready in the same cycle,
// which keeps ar_ready a plain flop at one request a cycle. On R the pin flops capture each
// transfer, and a one-beat skid behind them keeps l2_rready a flop. The fill unit sees
// the skid when it is full and the pin flops otherwise.

module vaf_l2_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // AR from the miss table
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [39:0]  ar_addr,
  input  logic [7:0]   ar_id,

  // R to the fill unit
  output logic         r_valid,
  input  logic         r_ready,
  output logic [255:0] r_data,
  output logic [7:0]   r_id,
  output logic [1:0]   r_resp,
  output logic         r_last,

  // AR pins
  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [39:0]  l2_araddr,
  output logic [7:0]   l2_arid,
  output logic [7:0]   l2_arlen,
  output logic [2:0]   l2_arsize,
  output logic [1:0]   l2_arburst,
  output logic [3:0]   l2_arcache,
  output logic [2:0]   l2_arprot,

  // R pins
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [255:0] l2_rdata,
  input  logic [7:0]   l2_rid,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast,

  // wrapper boundary register
  input  logic         wbr_si,
  output logic         wbr_so,
  input  logic         wbr_shift,
  input  logic         wbr_intest,
  input  logic         wbr_extest
);

  localparam int AR_WIDTH = 48;
  localparam int R_WIDTH = 267;

  // arlen 0, arsize 5, arburst INCR, arcache 4'b0011, arprot 3'b010, in serial order
  localparam logic [19:0] AR_FIXED = {3'b010, 4'b0011, 2'b01, 3'd5, 8'd0};

  logic                function_mode;

  // AR buffer
  logic [AR_WIDTH-1:0] ar_arriving;
  logic                ar_take;
  logic [1:0]          ar_write;
  logic [1:0]          ar_read;
  logic [1:0]          ar_unshown;
  logic [AR_WIDTH-1:0] ar_slot [2];
  logic                ar_waiting;
  logic                ar_next_valid;
  logic [AR_WIDTH-1:0] ar_next;

  // AR output flops
  logic                arready;
  logic                arready_so;
  logic                ar_open;
  logic                ar_show;
  logic                ar_enable;
  logic                ar_clk;
  logic [AR_WIDTH-1:0] ar_beat;
  logic [19:0]         ar_fixed;
  logic                ar_fixed_enable;
  logic                ar_fixed_clk;

  // R pin flops and skid
  logic                r_pin_valid;
  logic [R_WIDTH-1:0]  r_pin;
  logic [R_WIDTH-1:0]  r_pin_next;
  logic                r_take;
  logic                r_pin_enable;
  logic                r_pin_clk;
  logic                r_skid_valid;
  logic [R_WIDTH-1:0]  r_skid;
  logic                r_move;
  logic                r_pin_kept;
  logic                r_skid_next;
  logic                r_skid_clk;
  logic [R_WIDTH-1:0]  r_out;

  assign function_mode = ~wbr_shift & ~wbr_extest;

  // AR buffer write
  // Every request taken is written, also one that goes straight to the output flops, so
  // the write side never depends on l2_arready.
  assign ar_arriving = {ar_id, ar_addr};
  assign ar_take = ar_valid & ar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_write <= 2'b0;
    end else if (ar_take) begin
      ar_write <= ar_write + 2'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_ar_slot
    logic                slot_load;
    logic                slot_clk;
    logic [AR_WIDTH-1:0] stored;

    assign slot_load = ar_take && (ar_write[0] == 1'(k));

    vaf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= ar_arriving;
    end

    assign ar_slot[k] = stored;
  end

  // AR buffer read
  assign ar_waiting = (ar_read != ar_write);
  assign ar_next_valid = ar_waiting | ar_take;
  assign ar_next = ar_waiting ? ar_slot[ar_read[0]] : ar_arriving;

  // ar_ready promises room for a request in the next cycle whatever l2_arready does.
  assign ar_unshown = ar_write - ar_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready <= 1'b0;
    end else begin
      ar_ready <= ({1'b0, ar_unshown} + {2'b0, ar_take}) <= 3'd1;
    end
  end

  // Ready input cell
  vaf_wrapper_in_cell u_arready_cell (
    .clk        (clk),
    .wbr_si     (l2_arvalid),
    .wbr_so     (arready_so),
    .wbr_shift  (wbr_shift),
    .wbr_intest (wbr_intest),
    .wbr_extest (wbr_extest),
    .pin        (l2_arready),
    .to_logic   (arready)
  );

  // AR output flops
  // l2_arready reaches only the load enable of these flops and of the read pointer.
  assign ar_open = ~l2_arvalid | arready;
  assign ar_show = function_mode & ar_open & ar_next_valid;

  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      l2_arvalid <= wbr_si;
    end else if (wbr_extest) begin
      l2_arvalid <= l2_arvalid;
    end else if (!rst_n) begin
      l2_arvalid <= 1'b0;
    end else if (ar_open) begin
      l2_arvalid <= ar_next_valid;
    end
  end

  // The ID bits are reset so that l2_arid is never unknown after reset
  assign ar_enable = ar_show | wbr_shift | !rst_n;

  vaf_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_enable),
    .test_enable (test_enable),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (wbr_shift) begin
      ar_beat <= {ar_beat[AR_WIDTH-2:0], arready_so};
    end else if (!rst_n) begin
      ar_beat[AR_WIDTH-1:40] <= '0;
      ar_beat[39:0] <= ar_next[39:0];
    end else begin
      ar_beat <= ar_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_read <= 2'b0;
    end else if (ar_show) begin
      ar_read <= ar_read + 2'd1;
    end
  end

  assign l2_araddr = ar_beat[39:0];
  assign l2_arid = ar_beat[47:40];

  // Fixed AR fields
  // These are flops rather than ties because the boundary register runs through them.
  // Their gate opens in shift, and outside EXTEST in reset or when a shift has left
  // other values. The reset term only clears unknown values at power-up.
  assign ar_fixed_enable = wbr_shift | (!wbr_extest & (!rst_n | (ar_fixed != AR_FIXED)));

  vaf_clock_gate u_fixed_gate (
    .clk         (clk),
    .enable      (ar_fixed_enable),
    .test_enable (test_enable),
    .gclk        (ar_fixed_clk)
  );

  always_ff @(posedge ar_fixed_clk) begin
    if (wbr_shift) begin
      ar_fixed <= {ar_fixed[18:0], ar_beat[AR_WIDTH-1]};
    end else begin
      ar_fixed <= AR_FIXED;
    end
  end

  assign l2_arlen = ar_fixed[7:0];
  assign l2_arsize = ar_fixed[10:8];
  assign l2_arburst = ar_fixed[12:11];
  assign l2_arcache = ar_fixed[16:13];
  assign l2_arprot = ar_fixed[19:17];

  // R pin flops
  assign r_take = l2_rvalid & l2_rready;

  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      r_pin_valid <= ar_fixed[19];
    end else if (wbr_extest) begin
      r_pin_valid <= l2_rvalid;
    end else if (wbr_intest) begin
      r_pin_valid <= r_pin_valid;
    end else if (!rst_n) begin
      r_pin_valid <= 1'b0;
    end else begin
      r_pin_valid <= r_take | r_pin_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      l2_rready <= r_pin_valid;
    end else if (wbr_extest) begin
      l2_rready <= l2_rready;
    end else if (!rst_n) begin
      l2_rready <= 1'b0;
    end else begin
      l2_rready <= ~(r_skid_next & (l2_rready | r_pin_kept));
    end
  end

  assign r_pin_enable = wbr_shift | wbr_extest | (r_take & ~wbr_intest);

  vaf_clock_gate u_r_pin_gate (
    .clk         (clk),
    .enable      (r_pin_enable),
    .test_enable (test_enable),
    .gclk        (r_pin_clk)
  );

  always_comb begin
    if (wbr_shift) begin
      r_pin_next = {r_pin[R_WIDTH-2:0], l2_rready};
    end else begin
      r_pin_next = {l2_rdata, l2_rlast, l2_rresp, l2_rid};
    end
  end

  always_ff @(posedge r_pin_clk) begin
    r_pin <= r_pin_next;
  end

  assign wbr_so = r_pin[R_WIDTH-1];

  // R skid
  // The skid always holds the older beat. A pin beat that the fill unit does not take
  // moves into the skid when the skid is free, so the pin flops are ready for the next
  // transfer. l2_rready drops as soon as both could be full, assuming a transfer
  // whenever l2_rready was high, which keeps l2_rvalid off this path.
  assign r_move = r_pin_valid & (r_skid_valid ? r_ready : ~r_ready);
  assign r_pin_kept = r_pin_valid & r_skid_valid & ~r_ready;
  assign r_skid_next = r_move | (r_skid_valid & ~r_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_skid_valid <= 1'b0;
    end else begin
      r_skid_valid <= r_skid_next;
    end
  end

  vaf_clock_gate u_r_skid_gate (
    .clk         (clk),
    .enable      (r_move),
    .test_enable (test_enable),
    .gclk        (r_skid_clk)
  );

  always_ff @(posedge r_skid_clk) begin
    r_skid <= r_pin;
  end

  // To the fill unit
  assign r_valid = r_skid_valid | r_pin_valid;
  assign r_out = r_skid_valid ? r_skid : r_pin;
  assign r_id = r_out[7:0];
  assign r_resp = r_out[9:8];
  assign r_last = r_out[10];
  assign r_data = r_out[R_WIDTH-1:11];

endmodule
