// TAP master of the testbench

module vaf_tap_master (
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;

  // TCK cycles queued by the test tasks; only the processes below drive the pins, because
  // the simulator does not always propagate a pin written from a class method
  bit         tms_queue [$];
  bit         tdi_queue [$];
  bit         tdo_queue [$];
  bit         reset_level;

  function automatic tap_state_t next_state(tap_state_t now, bit mode);
    case (now)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  // trst_n starts high and falls at once, so that its asynchronous clears see an edge
  initial begin
    trst_n = 1'b1;
    #0.25;
    trst_n = reset_level;
    forever begin
      @(reset_level);
      trst_n = reset_level;
    end
  end

  // TMS and TDI change 1 ns after the falling edge; TDO, which the TAP changes on the falling
  // edge, is read halfway through the low phase. With nothing queued, TMS keeps the state.
  initial begin
    reset_level = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    state = RESET;
    forever begin
      @(negedge tck);
      #1;
      if (tms_queue.size() > 0) begin
        tms = tms_queue.pop_front();
        tdi = tdi_queue.pop_front();
        #4;
        tdo_queue.push_back(tdo);
      end else begin
        tms = state == RESET;
        tdi = 1'b0;
      end
      @(posedge tck);
      state = trst_n ? next_state(state, tms) : RESET;
    end
  end

  // Runs the queued cycles and returns TDO as seen before each rising edge
  task automatic run(input bit modes [$], input bit data_in [$], output bit data_out [$]);
    int count;
    count = modes.size();
    tdo_queue.delete();
    foreach (modes[i]) begin
      tms_queue.push_back(modes[i]);
      tdi_queue.push_back(data_in[i]);
    end
    while (tdo_queue.size() < count) @(posedge tck);
    @(negedge tck);
    data_out = tdo_queue;
    tdo_queue.delete();
  endtask

  function automatic void add(ref bit modes [$], ref bit data_in [$], input bit mode, input bit data = 1'b0);
    modes.push_back(mode);
    data_in.push_back(data);
  endfunction

  // Moves from the current state to Run-Test/Idle
  function automatic void to_idle(ref bit modes [$], ref bit data_in [$]);
    case (state)
      IDLE: ;
      RESET, UPDATE_DR, UPDATE_IR: add(modes, data_in, 1'b0);
      EXIT1_DR, EXIT2_DR, EXIT1_IR, EXIT2_IR: begin
        add(modes, data_in, 1'b1);
        add(modes, data_in, 1'b0);
      end
      default: begin
        repeat (5) add(modes, data_in, 1'b1);
        add(modes, data_in, 1'b0);
      end
    endcase
  endfunction

  // Shift count bits through IR or DR, from and back to Run-Test/Idle; with pause_at > 0
  // the scan rests in Pause-DR after that many bits for pause_cycles cycles
  task automatic scan(input bit instruction, input int count, input bit bits_in [], output bit bits_out [],
                      input int pause_at, input int pause_cycles, input bit stay = 1'b0);
    bit modes [$];
    bit data_in [$];
    bit data_out [$];
    int first;
    int position;
    to_idle(modes, data_in);
    add(modes, data_in, 1'b1);
    if (instruction) add(modes, data_in, 1'b1);
    add(modes, data_in, 1'b0);
    add(modes, data_in, 1'b0);
    first = modes.size();
    for (int i = 0; i < count; i++) begin
      add(modes, data_in, !stay && (i == count - 1 || i + 1 == pause_at), bits_in[i]);
      if (!stay && i + 1 == pause_at && i != count - 1) begin
        repeat (pause_cycles + 1) add(modes, data_in, 1'b0);
        add(modes, data_in, 1'b1);
        add(modes, data_in, 1'b0);
      end
    end
    if (!stay) begin
      add(modes, data_in, 1'b1);
      add(modes, data_in, 1'b0);
    end
    run(modes, data_in, data_out);

    // keep the TDO bits of the shifting cycles only
    bits_out = new[count];
    position = first;
    for (int i = 0; i < count; i++) begin
      bits_out[i] = data_out[position];
      position += (!stay && i + 1 == pause_at && i != count - 1) ? pause_cycles + 4 : 1;
    end
  endtask

  // Capture, then straight to Update through Exit1, with no bit shifted
  task automatic capture_only(input bit instruction);
    bit modes [$];
    bit data_in [$];
    bit data_out [$];
    to_idle(modes, data_in);
    add(modes, data_in, 1'b1);
    if (instruction) add(modes, data_in, 1'b1);
    add(modes, data_in, 1'b0);
    add(modes, data_in, 1'b1);
    add(modes, data_in, 1'b1);
    add(modes, data_in, 1'b0);
    run(modes, data_in, data_out);
  endtask

  task automatic go_reset();
    bit modes [$];
    bit data_in [$];
    bit data_out [$];
    repeat (5) add(modes, data_in, 1'b1);
    add(modes, data_in, 1'b0);
    run(modes, data_in, data_out);
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    bit bits_in [];
    bit bits_out [];
    bits_in = new[4];
    for (int i = 0; i < 4; i++) bits_in[i] = code[i];
    scan(1'b1, 4, bits_in, bits_out, 0, 0);
    for (int i = 0; i < 4; i++) captured[i] = bits_out[i];
  endtask

  task automatic shift_dr(input int count, input bit bits_in [], output bit bits_out []);
    scan(1'b0, count, bits_in, bits_out, 0, 0);
  endtask

  task automatic shift_dr_paused(input int count, input bit bits_in [], output bit bits_out [], input int pause_at, input int pause_cycles);
    scan(1'b0, count, bits_in, bits_out, pause_at, pause_cycles);
  endtask

  // Capture-DR, then shift count bits and stay in Shift-DR
  task automatic shift_dr_and_stay(input int count, input bit bits_in []);
    bit bits_out [];
    scan(1'b0, count, bits_in, bits_out, 0, 0, 1'b1);
  endtask

  task automatic data_register(input int width, input logic [63:0] value, output logic [63:0] captured);
    bit bits_in [];
    bit bits_out [];
    bits_in = new[width];
    for (int i = 0; i < width; i++) bits_in[i] = value[i];
    shift_dr(width, bits_in, bits_out);
    captured = 64'd0;
    for (int i = 0; i < width; i++) captured[i] = bits_out[i];
  endtask

  task automatic set_reset(input bit value);
    reset_level = value;
    if (!value) state = RESET;
    #2;
  endtask

endmodule
