// IEEE 1149.1 test access port with a 4-bit instruction register, IDCODE, BYPASS and the
// MBIST control register. Shift registers run on the rising edge of tck, while the
// instruction, the MBIST start bit and TDO change on the falling edge. The wrapper holds
// the WIR, WBY and WBR and returns one serial output for the TDO multiplexer.

module vaf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        tap_reset,
  output logic        capture_dr,
  output logic        shift_dr,
  output logic        update_dr,
  output logic        select_wir,
  output logic        select_wdr,
  output logic        select_wdr_next,
  input  logic        wrapper_so,

  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [13:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_MBIST  = 4'h2;
  localparam logic [3:0]  IR_WIR    = 4'h3;
  localparam logic [3:0]  IR_WDR    = 4'h4;
  localparam logic [31:0] IDCODE    = 32'h1564_1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic        bypass;
  logic        tdo_next;
  logic        dr_so;
  logic        status_done;
  logic        status_running;
  logic [13:0] status_fail;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign tap_reset = (state == TEST_LOGIC_RESET);
  assign capture_dr = (state == CAPTURE_DR);
  assign shift_dr = (state == SHIFT_DR);
  assign update_dr = (state == UPDATE_DR);

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  assign select_wir = (ir == IR_WIR);
  assign select_wdr = (ir == IR_WDR);

  // The instruction that holds after the coming falling edge. The clock switches take
  // it, so that TCK reaches the trees in time for a Capture-DR right after Update-IR.
  always_comb begin
    if (state == TEST_LOGIC_RESET) begin
      select_wdr_next = 1'b0;
    end else if (state == UPDATE_IR) begin
      select_wdr_next = (ir_shift == IR_WDR);
    end else begin
      select_wdr_next = select_wdr;
    end
  end

  // MBIST status from the core clock domain
  vaf_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (status_done)
  );

  vaf_sync u_running_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_running),
    .q     (status_running)
  );

  for (genvar i = 0; i < 14; i++) begin : g_fail
    vaf_sync u_fail_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (mbist_fail[i]),
      .q     (status_fail[i])
    );
  end

  // IDCODE and MBIST data register
  // Both instructions share one shift register. MBIST uses the low 17 bits.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (ir == IR_IDCODE) begin
        dr_shift <= IDCODE;
      end else if (ir == IR_MBIST) begin
        dr_shift <= {15'b0, status_fail, status_running, status_done, mbist_start};
      end
    end else if (state == SHIFT_DR) begin
      if (ir == IR_IDCODE) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (ir == IR_MBIST) begin
        dr_shift[16:0] <= {tdi, dr_shift[16:1]};
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST) begin
      mbist_start <= dr_shift[0];
    end
  end

  // Bypass register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // TDO
  always_comb begin
    case (ir)
      IR_IDCODE: dr_so = dr_shift[0];
      IR_MBIST:  dr_so = dr_shift[0];
      IR_WIR:    dr_so = wrapper_so;
      IR_WDR:    dr_so = wrapper_so;
      default:   dr_so = bypass;
    endcase
  end

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr_so;
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
