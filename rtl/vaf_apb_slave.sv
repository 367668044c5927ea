// APB slave and register file.
// The pclk side answers ID and the staging registers itself, with pready in the first access
// cycle. The other registers live in clk and are reached by a four-phase req/ack handshake: the
// pclk side holds address and write data in its own flops for the whole handshake, and the clk
// side copies them once, when the synchronized request rises, and acks after the access.

module vaf_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        ctl_prefetch_en,
  output logic        ctl_invalidate,

  output logic        commit_valid,
  output logic [2:0]  commit_stream,
  output logic [39:0] commit_base,
  output logic [11:0] commit_stride,
  output logic [11:0] commit_offset,
  output logic [2:0]  commit_format,
  output logic        commit_enable,

  output logic [2:0]  rb_stream,
  input  logic [39:0] rb_base,
  input  logic [11:0] rb_stride,
  input  logic [11:0] rb_offset,
  input  logic [2:0]  rb_format,
  input  logic        rb_enable,

  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_prefetch,
  input  logic        ev_parity,
  input  logic        ev_slverr,
  input  logic        ev_decerr,
  input  logic        ev_bad_rid,

  input  logic        st_invalidate_busy,
  input  logic        st_idle,
  input  logic        st_mbist_active
);

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_CMD     = 10'h002;
  localparam logic [9:0] WORD_STATUS  = 10'h003;
  localparam logic [9:0] WORD_ERROR   = 10'h004;
  localparam logic [9:0] WORD_COMMIT  = 10'h014;
  localparam logic [7:0] GROUP_COUNT  = 8'h02;
  localparam logic [7:0] GROUP_STAGE  = 8'h04;
  localparam logic [4:0] GROUP_DESC   = 5'h02;
  localparam logic [31:0] ID_VALUE    = 32'h5641_0100;

  // pclk side
  logic [9:0]  word;
  logic        setup;
  logic        in_access;
  logic        access_done;
  logic        is_id;
  logic        is_stage;
  logic        is_core;
  logic        is_read_only;
  logic        reserved_format;
  logic        refused;
  logic        start_core;
  logic        core_done;
  logic        stage_write;
  logic [31:0] pclk_read;

  logic [39:0] stage_base;
  logic [11:0] stage_stride;
  logic [11:0] stage_offset;
  logic [2:0]  stage_format;
  logic        stage_enable;

  logic [9:0]  request_word;
  logic        request_write;
  logic [3:0]  request_wdata;

  logic        core_busy;
  logic        core_req;
  logic        ack_seen;
  logic        core_alive;
  logic [2:0]  reset_wait;

  // clk side
  logic        request_seen;
  logic        request_taken;
  logic        act;
  logic        op_valid;
  logic [9:0]  op_word;
  logic        op_write;
  logic [3:0]  op_wdata;
  logic        write_op;
  logic        core_ack;
  logic        clear_counters;
  logic [3:0]  error_sticky;
  logic [3:0]  error_clear;
  logic [31:0] counts [4];
  logic [6:0]  events;
  logic [31:0] desc_read;
  logic [31:0] core_read;
  logic [31:0] core_rdata;
  logic        rdata_clk;

  // Address decode
  assign word = apb_paddr[11:2];
  // An access starts with the first cycle of psel that is not already part of one. This is
  // normally the setup phase, but after presetn the distributed reset releases a few cycles
  // late, and an access that began meanwhile is then taken up in its access phase.
  assign setup = apb_psel & !in_access;
  assign access_done = apb_psel & apb_penable & apb_pready;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      in_access <= 1'b0;
    end else if (access_done) begin
      in_access <= 1'b0;
    end else if (setup) begin
      in_access <= 1'b1;
    end
  end

  assign is_id = word == WORD_ID;
  assign is_stage = word[9:2] == GROUP_STAGE;
  assign is_read_only = is_id || word == WORD_STATUS || word[9:2] == GROUP_COUNT || word[9:5] == GROUP_DESC;
  assign is_core = word == WORD_CTRL || word == WORD_CMD || word == WORD_STATUS || word == WORD_ERROR
                   || word == WORD_COMMIT || word[9:2] == GROUP_COUNT || word[9:5] == GROUP_DESC;
  assign reserved_format = is_stage && word[1:0] == 2'd3 && apb_pwdata[2:1] == 2'b11;
  assign refused = !(is_id || is_stage || is_core) || (apb_pwrite && (is_read_only || reserved_format));

  assign start_core = is_core && !refused;
  assign core_done = core_busy && core_req && ack_seen;

  // Staging registers, never reset so that a commit under way copies stable data
  assign stage_write = presetn && setup && apb_pwrite && is_stage && !reserved_format;

  always_ff @(posedge pclk) begin
    if (stage_write && word[1:0] == 2'd0) begin
      stage_base[31:0] <= apb_pwdata;
    end
    if (stage_write && word[1:0] == 2'd1) begin
      stage_base[39:32] <= apb_pwdata[7:0];
    end
    if (stage_write && word[1:0] == 2'd2) begin
      stage_stride <= apb_pwdata[11:0];
      stage_offset <= apb_pwdata[27:16];
    end
    if (stage_write && word[1:0] == 2'd3) begin
      stage_format <= apb_pwdata[2:0];
      stage_enable <= apb_pwdata[8];
    end
  end

  always_comb begin
    case (word[1:0])
      2'd0: pclk_read = stage_base[31:0];
      2'd1: pclk_read = {24'd0, stage_base[39:32]};
      2'd2: pclk_read = {4'd0, stage_offset, 4'd0, stage_stride};
      default: pclk_read = {23'd0, stage_enable, 5'd0, stage_format};
    endcase
    if (is_id) begin
      pclk_read = ID_VALUE;
    end
  end

  // Request held for the clk side, not reset for the same reason
  always_ff @(posedge pclk) begin
    if (presetn && setup && start_core) begin
      request_word <= word;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata[3:0];
    end
  end

  // Access control
  // A core access fails with pslverr once the core has been seen in reset for seven pclk
  // cycles in a row. The wait covers the synchronizer delay after a core reset ends, so an
  // access that starts just after the reset still completes normally.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      core_busy <= 1'b0;
      core_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      core_busy <= start_core;
      apb_pready <= !start_core;
      apb_pslverr <= refused;
    end else if (core_busy) begin
      if (core_done) begin
        core_busy <= 1'b0;
        core_req <= 1'b0;
        apb_pready <= 1'b1;
      end else if (reset_wait == 3'd7) begin
        core_busy <= 1'b0;
        core_req <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (!core_req && !ack_seen) begin
        core_req <= 1'b1;
      end
    end else if (access_done) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn || setup || core_alive) begin
      reset_wait <= 3'd0;
    end else if (core_busy) begin
      reset_wait <= reset_wait + 3'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_prdata <= '0;
    end else if (setup && !start_core) begin
      apb_prdata <= (is_id || is_stage) ? pclk_read : 32'd0;
    end else if (core_done) begin
      apb_prdata <= core_rdata;
    end
  end

  // Crossings
  // The alive flag resets to 1 because presetn alone leaves the core running.
  vaf_sync #(
    .RESET_VALUE (1'b1)
  ) u_alive_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (rst_n),
    .q     (core_alive)
  );

  vaf_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ack),
    .q     (ack_seen)
  );

  vaf_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_req),
    .q     (request_seen)
  );

  // clk side handshake
  // The request fields are copied into clk flops on the first cycle of a synchronized
  // request, and the access acts on the copies one cycle later.
  assign act = request_seen & !request_taken;
  assign write_op = op_valid & op_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      op_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      request_taken <= request_seen;
      op_valid <= act;
      core_ack <= request_seen & (core_ack | op_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      op_word <= request_word;
      op_write <= request_write;
      op_wdata <= request_wdata;
    end
  end

  // Control and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_prefetch_en <= 1'b0;
      ctl_invalidate <= 1'b0;
      clear_counters <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      if (write_op && op_word == WORD_CTRL) begin
        ctl_prefetch_en <= op_wdata[0];
      end
      ctl_invalidate <= write_op && op_word == WORD_CMD && op_wdata[0];
      clear_counters <= write_op && op_word == WORD_CMD && op_wdata[1];
      commit_valid <= write_op && op_word == WORD_COMMIT;
    end
  end

  // The staging registers cannot change while a commit is under way, so the table copies
  // them straight from the pclk flops.
  assign commit_stream = op_wdata[2:0];
  assign commit_base = stage_base;
  assign commit_stride = stage_stride;
  assign commit_offset = stage_offset;
  assign commit_format = stage_format;
  assign commit_enable = stage_enable;

  // Event inputs, registered because they arrive late from the cache control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {ev_bad_rid, ev_decerr, ev_slverr, ev_parity, ev_prefetch, ev_miss, ev_hit};
    end
  end

  // Sticky errors, a new event wins over a clear in the same cycle
  assign error_clear = (write_op && op_word == WORD_ERROR) ? op_wdata : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sticky <= '0;
    end else begin
      error_sticky <= (error_sticky & ~error_clear) | {events[6], events[3], events[5], events[4]};
    end
  end

  // Event counters
  // Each bit toggles when every bit below it is one. The carries are written as separate
  // reductions so that they form a tree and not a ripple chain.
  for (genvar c = 0; c < 4; c++) begin : g_count
    logic [31:0] count;
    logic [31:0] toggle;
    logic        count_clk;

    assign toggle[0] = 1'b1;

    for (genvar b = 1; b < 32; b++) begin : g_carry
      assign toggle[b] = &count[b-1:0];
    end

    vaf_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (!rst_n || clear_counters || events[c]),
      .test_enable (test_enable),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear_counters) begin
        count <= '0;
      end else begin
        count <= count ^ toggle;
      end
    end

    assign counts[c] = count;
  end

  // Read data
  assign rb_stream = op_word[4:2];

  always_comb begin
    case (op_word[1:0])
      2'd0: desc_read = rb_base[31:0];
      2'd1: desc_read = {24'd0, rb_base[39:32]};
      2'd2: desc_read = {4'd0, rb_offset, 4'd0, rb_stride};
      default: desc_read = {23'd0, rb_enable, 5'd0, rb_format};
    endcase
  end

  always_comb begin
    core_read = 32'd0;
    if (op_word == WORD_CTRL) begin
      core_read = {31'd0, ctl_prefetch_en};
    end
    if (op_word == WORD_STATUS) begin
      core_read = {29'd0, st_idle, st_mbist_active, st_invalidate_busy};
    end
    if (op_word == WORD_ERROR) begin
      core_read = {28'd0, error_sticky};
    end
    if (op_word[9:2] == GROUP_COUNT) begin
      core_read = counts[op_word[1:0]];
    end
    if (op_word[9:5] == GROUP_DESC) begin
      core_read = desc_read;
    end
  end

  vaf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (test_enable),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= core_read;
  end

endmodule
