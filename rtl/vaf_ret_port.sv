// Return port: output flops, a five-beat buffer behind them and the return credits.
// Every beat from the crossbar is written into the buffer, and the output flops load the
// oldest beat not yet shown, or the arriving beat directly when there is none. Only the
// output flops and their read pointer see ret_ready, so the credit and everything upstream
// work from registered state. Six credits cover the loop from bt_valid to the pins and
// back, which sustains one beat a cycle with ret_ready high.

module vaf_ret_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // credits
  input  logic         bt_valid,
  output logic         ret_credit,
  output logic         ret_last_accept,

  // beat from the crossbar
  input  logic         rb_valid,
  input  logic         rb_last,
  input  logic [7:0]   rb_lane_mask,
  input  logic [7:0]   rb_error,
  input  logic [255:0] rb_data,

  // pins
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic         ret_last,
  output logic [7:0]   ret_lane_mask,
  output logic [7:0]   ret_error,
  output logic [255:0] ret_data,

  // wrapper boundary register
  input  logic         wbr_si,
  output logic         wbr_so,
  input  logic         wbr_shift,
  input  logic         wbr_intest,
  input  logic         wbr_extest
);

  localparam int DEPTH = 5;
  localparam int WIDTH = 273;

  // beat layout, in wrapper serial order from bit 0
  logic [WIDTH-1:0] arriving;
  logic [WIDTH-1:0] beat;

  // buffer
  logic [DEPTH-1:0] write_slot;
  logic             write_wrap;
  logic [DEPTH-1:0] read_slot;
  logic             read_wrap;
  logic [WIDTH-1:0] slot_beat [DEPTH];
  logic [DEPTH-1:0] slot_clk;
  logic             waiting;
  logic [WIDTH-1:0] waiting_beat;

  // output flops
  logic             ready;
  logic             ready_so;
  logic             open;
  logic             function_mode;
  logic             next_valid;
  logic [WIDTH-1:0] next_beat;
  logic             show;
  logic             beat_enable;
  logic             beat_clk;

  // credits
  logic [2:0]       used_count;
  logic [2:0]       show_count;
  logic [2:0]       outstanding;

  assign arriving = {rb_data, rb_error, rb_lane_mask, rb_last};

  // Buffer write
  // Every beat is written, also one that goes straight to the output flops, so the
  // write side never depends on ret_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      write_wrap <= 1'b0;
    end else if (rb_valid) begin
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      write_wrap <= write_wrap ^ write_slot[DEPTH-1];
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic             slot_load;
    logic [WIDTH-1:0] stored;

    assign slot_load = rb_valid & write_slot[k];

    vaf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (test_enable),
      .gclk        (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      stored <= arriving;
    end

    assign slot_beat[k] = stored;
  end

  // Buffer read
  assign waiting = ~(|(read_slot & write_slot)) | (read_wrap ^ write_wrap);

  always_comb begin
    waiting_beat = '0;
    for (int k = 0; k < DEPTH; k++) begin
      waiting_beat = waiting_beat | ({WIDTH{read_slot[k]}} & slot_beat[k]);
    end
  end

  assign next_valid = waiting | rb_valid;
  assign next_beat = waiting ? waiting_beat : arriving;

  // Ready input cell
  vaf_wrapper_in_cell u_ready_cell (
    .clk        (clk),
    .wbr_si     (ret_valid),
    .wbr_so     (ready_so),
    .wbr_shift  (wbr_shift),
    .wbr_intest (wbr_intest),
    .wbr_extest (wbr_extest),
    .pin        (ret_ready),
    .to_logic   (ready)
  );

  // Output flops
  // ret_ready reaches only the load enable of these flops and of the read pointer.
  assign open = ~ret_valid | ready;
  assign function_mode = ~wbr_shift & ~wbr_extest;
  assign show = function_mode & open & next_valid;

  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      ret_valid <= wbr_si;
    end else if (wbr_extest) begin
      ret_valid <= ret_valid;
    end else if (!rst_n) begin
      ret_valid <= 1'b0;
    end else if (open) begin
      ret_valid <= next_valid;
    end
  end

  // The control bits of the beat are reset so that no control output is unknown after
  // reset; the data bits load as usual, to avoid a hold multiplexer on them.
  assign beat_enable = show | wbr_shift | !rst_n;

  vaf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (wbr_shift) begin
      beat <= {beat[WIDTH-2:0], ready_so};
    end else if (!rst_n) begin
      beat[16:0] <= '0;
      beat[WIDTH-1:17] <= next_beat[WIDTH-1:17];
    end else begin
      beat <= next_beat;
    end
  end

  assign ret_last = beat[0];
  assign ret_lane_mask = beat[8:1];
  assign ret_error = beat[16:9];
  assign ret_data = beat[WIDTH-1:17];
  assign wbr_so = beat[WIDTH-1];

  // Read pointer
  // A beat that goes straight to the output flops sits at the read pointer as well, so
  // the pointer steps on every beat shown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= DEPTH'(1);
      read_wrap <= 1'b0;
      show_count <= 3'b0;
    end else if (show) begin
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      read_wrap <= read_wrap ^ read_slot[DEPTH-1];
      show_count <= show_count + 3'd1;
    end
  end

  // Half-warp completion, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_last_accept <= 1'b0;
    end else begin
      ret_last_accept <= function_mode & ret_valid & ready & ret_last;
    end
  end

  // Credits
  // A beat is outstanding from its credit until it is taken at the pins. We count from
  // registered state only, so a beat taken in this cycle frees its credit one cycle
  // later. With six credits the loop still sustains one beat a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_count <= 3'b0;
    end else if (bt_valid) begin
      used_count <= used_count + 3'd1;
    end
  end

  assign outstanding = used_count - show_count + {2'b0, ret_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_credit <= 1'b0;
    end else if (bt_valid) begin
      ret_credit <= (outstanding <= 3'd4);
    end else begin
      ret_credit <= (outstanding <= 3'd5);
    end
  end

endmodule
