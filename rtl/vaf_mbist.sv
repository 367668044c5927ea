// March C- memory BIST for the 14 macros at the core clock. A rising start level from the
// TAP asks the control unit for the macros, and once the cache has drained we run the ten
// operations a word on the eight banks together, then on the tag and queue macros together.
// Each macro wrapper compares its own read data and keeps a sticky fail flag. Every exit,
// at the end or when start falls, releases the macros and pulses mbist_exit.

module vaf_mbist (
  input  logic        clk,
  // rst_n also clears the start synchronizer asynchronously
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        mbist_start,

  output logic        mbist_req,
  input  logic        mbist_grant,
  output logic        mbist_exit,
  output logic        st_mbist_active,

  output logic        bist_sel_bank,
  output logic        bist_sel_small,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [13:0] bist_fail,

  output logic        mbist_done,
  output logic        mbist_running,
  output logic [13:0] mbist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RUN,
    DRAIN,
    LEAVE
  } mbist_state_t;

  // The drain lasts six cycles. A wrapper's fail flag is final three cycles after the
  // last operation, and its BIST select drops after two.
  localparam logic [2:0] DRAIN_LAST = 3'd5;

  mbist_state_t state;
  logic         start;
  logic         start_seen;
  logic         active;
  logic         small_group;
  logic [2:0]   element;
  logic         second_op;
  logic [7:0]   address;
  logic [7:0]   last_address;
  logic         descending;
  logic         next_descending;
  logic         two_ops;
  logic         op_write;
  logic         read_value;
  logic         element_end;
  logic         address_end;
  logic [2:0]   drain_count;
  logic         completed;
  logic         granted;

  // Start level from the TAP
  // The synchronizer resets to 1, so that a start level that was already high when
  // the core reset ends does not start a run.
  vaf_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start)
  );

  // March C- elements
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign last_address = small_group ? 8'd63 : 8'd255;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second_op;
  assign element_end = !two_ops || second_op;
  assign address_end = descending ? (address == 8'd0) : (address == last_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      start_seen <= 1'b1;
      active <= 1'b0;
      small_group <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
      drain_count <= 3'd0;
      completed <= 1'b0;
      granted <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      start_seen <= start;
      case (state)
        IDLE: begin
          if (start && !start_seen) begin
            state <= REQUEST;
            active <= 1'b1;
            mbist_done <= 1'b0;
            completed <= 1'b0;
          end
        end

        REQUEST: begin
          small_group <= 1'b0;
          element <= 3'd0;
          second_op <= 1'b0;
          address <= 8'd0;
          drain_count <= 3'd0;
          if (!start) begin
            state <= LEAVE;
          end else if (mbist_grant) begin
            state <= RUN;
            granted <= 1'b1;
          end
        end

        RUN: begin
          if (!start) begin
            state <= DRAIN;
          end else if (!element_end) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_descending ? last_address : 8'd0;
            end else if (!small_group) begin
              small_group <= 1'b1;
              element <= 3'd0;
              address <= 8'd0;
            end else begin
              state <= DRAIN;
              completed <= 1'b1;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          state <= IDLE;
          active <= 1'b0;
          granted <= 1'b0;
          mbist_done <= completed;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Bundle to the wrappers, registered
  // bist_clear is high during reset, which clears every wrapper's fail flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_bank <= 1'b0;
      bist_sel_small <= 1'b0;
      bist_ce <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b1;
      mbist_exit <= 1'b0;
    end else begin
      bist_sel_bank <= (state == RUN) && start && !small_group;
      bist_sel_small <= (state == RUN) && start && small_group;
      bist_ce <= (state == RUN) && start;
      bist_check <= (state == RUN) && start && !op_write;
      bist_clear <= (state == REQUEST);
      // An abort before the grant leaves the cache as it was, so only a run that held
      // the macros clears the line state on its way out.
      mbist_exit <= (state == LEAVE) && granted;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= op_write;
    bist_addr <= address;
    bist_wbit <= (element != 3'd0) && !read_value;
    bist_expect <= read_value;
  end

  assign mbist_req = active;
  assign st_mbist_active = active;
  assign mbist_running = active;
  assign mbist_fail = bist_fail;

endmodule
