// Top-level testbench of maritsa_vaf

module vaf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vaf_model::*;
  import vaf_bench::*;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERROR = 12'h010;
  localparam logic [11:0] REG_HIT_COUNT = 12'h020;
  localparam logic [11:0] REG_MISS_COUNT = 12'h024;
  localparam logic [11:0] REG_PREFETCH_COUNT = 12'h028;
  localparam logic [11:0] REG_PARITY_COUNT = 12'h02C;
  localparam logic [11:0] REG_STAGE_BASE_LO = 12'h040;
  localparam logic [11:0] REG_STAGE_BASE_HI = 12'h044;
  localparam logic [11:0] REG_STAGE_LAYOUT = 12'h048;
  localparam logic [11:0] REG_STAGE_FORMAT = 12'h04C;
  localparam logic [11:0] REG_COMMIT = 12'h050;
  localparam logic [11:0] REG_DESC = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5641_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1564_1001;

  // TAP instructions and WIR codes
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST = 4'h2;
  localparam logic [3:0] IR_WIR = 4'h3;
  localparam logic [3:0] IR_WDR = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [2:0] WS_BYPASS = 3'd0;
  localparam logic [2:0] WS_INTEST = 3'd1;
  localparam logic [2:0] WS_EXTEST = 3'd2;

  localparam int WBR_LENGTH = 964;
  localparam int MBIST_LENGTH = 17;

  // Hit and fill latency bounds, in clk cycles
  localparam int HIT_LATENCY = 14;
  localparam int FILL_LATENCY = 5;

  // An MBIST run is about 3,300 clk cycles at speed and twenty times longer on TCK.
  // March C- takes ten operations a word on the 256 bank words and on the 64 words of the
  // tag and queue macros, so no run can end in fewer clk cycles than MARCH_CYCLES.
  localparam int MBIST_AT_SPEED = 8000;
  localparam int MARCH_CYCLES = 10 * (256 + 64);

  // Lines A to E of set 5 with tags 1 to 5, and Z with tag 0
  localparam logic [39:0] LINE_A = 40'h2280;
  localparam logic [39:0] LINE_B = 40'h4280;
  localparam logic [39:0] LINE_C = 40'h6280;
  localparam logic [39:0] LINE_D = 40'h8280;
  localparam logic [39:0] LINE_E = 40'hA280;
  localparam logic [39:0] LINE_Z = 40'h0280;

  // Tags of the lines of the R2 case in every set
  localparam int R2_TAG = 1024;

  // ---------------------------------------------------------------------------
  // Pins

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         tck;

  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         req_valid;
  wire          req_ready;
  logic [2:0]   req_stream;
  logic [7:0]   req_lane_mask;
  logic [255:0] req_index;

  wire          ret_valid;
  logic         ret_ready;
  wire          ret_last;
  wire  [7:0]   ret_lane_mask;
  wire  [7:0]   ret_error;
  wire  [255:0] ret_data;

  wire          l2_arvalid;
  logic         l2_arready;
  wire  [39:0]  l2_araddr;
  wire  [7:0]   l2_arid;
  wire  [7:0]   l2_arlen;
  wire  [2:0]   l2_arsize;
  wire  [1:0]   l2_arburst;
  wire  [3:0]   l2_arcache;
  wire  [2:0]   l2_arprot;
  logic         l2_rvalid;
  wire          l2_rready;
  logic [255:0] l2_rdata;
  logic [7:0]   l2_rid;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;

  wire          presetn;
  wire          master_psel;
  wire          master_penable;
  wire          master_pwrite;
  wire  [11:0]  master_paddr;
  wire  [31:0]  master_pwdata;
  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [11:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire          trst_n;
  wire          tms;
  wire          tdi;
  wire          tdo;

  // Test tasks never write a pin: the simulator does not always propagate a value written
  // from a class method, so the clk process below copies these requests to the pins.
  bit           rst_n_level;
  bit           pin_hold;
  logic [963:0] pin_hold_value;

  // APB pins come from the held pattern during the wrapper test
  bit           apb_override;
  logic [46:0]  apb_override_value;

  assign apb_psel = apb_override ? apb_override_value[0] : master_psel;
  assign apb_penable = apb_override ? apb_override_value[1] : master_penable;
  assign apb_pwrite = apb_override ? apb_override_value[2] : master_pwrite;
  assign apb_paddr = apb_override ? apb_override_value[14:3] : master_paddr;
  assign apb_pwdata = apb_override ? apb_override_value[46:15] : master_pwdata;

  maritsa_vaf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_stream    (req_stream),
    .req_lane_mask (req_lane_mask),
    .req_index     (req_index),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_last      (ret_last),
    .ret_lane_mask (ret_lane_mask),
    .ret_error     (ret_error),
    .ret_data      (ret_data),
    .l2_arvalid    (l2_arvalid),
    .l2_arready    (l2_arready),
    .l2_araddr     (l2_araddr),
    .l2_arid       (l2_arid),
    .l2_arlen      (l2_arlen),
    .l2_arsize     (l2_arsize),
    .l2_arburst    (l2_arburst),
    .l2_arcache    (l2_arcache),
    .l2_arprot     (l2_arprot),
    .l2_rvalid     (l2_rvalid),
    .l2_rready     (l2_rready),
    .l2_rdata      (l2_rdata),
    .l2_rid        (l2_rid),
    .l2_rresp      (l2_rresp),
    .l2_rlast      (l2_rlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  vaf_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (master_psel),
    .penable (master_penable),
    .pwrite  (master_pwrite),
    .paddr   (master_paddr),
    .pwdata  (master_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  vaf_tap_master tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  real clk_period;
  bit  clk_parked;
  bit  tck_parked;

  // clk parks low during long WBR scans, when the core tree runs on TCK
  initial begin
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    clk_parked = 1'b0;
    forever begin
      #(clk_period / 2.0);
      if (clk || !clk_parked) clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #0.37;
    forever #2.5 pclk = ~pclk;
  end

  // TCK parks low when asked
  initial begin
    tck = 1'b0;
    tck_parked = 1'b0;
    #1.13;
    forever begin
      #10.0;
      if (tck || !tck_parked) tck = ~tck;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state

  string          test_name;
  longint         seed;
  int             max_failures;
  int             failures;
  real            deadline_ns;

  reference_model model;
  random_source   random;
  l2_slave        slave;
  scoreboard      board;

  // ---------------------------------------------------------------------------
  // Core reset tracking, counted in rising clk edges with rst_n sampled low or high

  longint cycle;
  int     low_edges;
  int     high_edges;
  int     last_low;
  bit     reset_seen;
  bit     reset_acted;

  initial begin
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    last_low = 0;
    reset_seen = 1'b0;
    reset_acted = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (high_edges == 0) last_low = low_edges;
      if (high_edges < 1000000) high_edges++;
      low_edges = 0;
    end
    if (high_edges == 1 && last_low >= 8) reset_seen = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Failure reporting

  function automatic void fail(string message);
    $display("BENCH FAIL: %s: cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
    failures++;
    if (failures >= max_failures) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void begin_case(string name);
    $display("[%0d] case %s", cycle, name);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Global limit on simulated time, so that a hung design ends as a failure
  initial begin
    deadline_ns = 2.0e6;
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        max_failures = 1;
        fail($sformatf("watchdog: the run did not finish within %0.0f ns", deadline_ns));
      end
    end
  end

  // The distributed reset acts from the third edge after rst_n falls and is released about
  // four edges after it rises; the check allows one edge less at the release. The first
  // reset gets five more edges, because the core clock switch may start on the TCK side
  // until trst_n has cleared it.
  function automatic bit core_held();
    int settle;
    settle = reset_seen ? 3 : 8;
    return low_edges >= settle || (high_edges >= 1 && high_edges <= 3 && last_low >= settle);
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors as the design should hold them

  descriptor_t desc_now [8];
  int          generation_now [8];
  bit          commit_pending [8];
  descriptor_t commit_desc [8];
  int          commit_generation [8];
  int          generation_count;
  descriptor_t staging;

  function automatic void clear_descriptors();
    for (int s = 0; s < 8; s++) begin
      desc_now[s] = '0;
      generation_now[s] = ++generation_count;
      commit_pending[s] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock-domain driver and checker, run on every falling clk edge

  typedef struct {
    request_t request;
    int       gap;
  } queued_t;

  queued_t req_queue [$];

  bit     bench_driving;
  bit     wrapper_dirty;
  bit     junk_inputs;
  int     ret_ready_mode;
  int     ret_ready_per_mille;
  bit     flushed;

  bit     req_taken;
  bit     prev_ret_valid;
  bit     prev_ret_ready;
  beat_t  prev_ret_beat;
  bit     prev_ar_valid;
  bit     prev_ar_ready;
  logic [39:0] prev_araddr;
  logic [7:0]  prev_arid;
  bit     prev_outputs_valid;

  longint ret_beat_count;
  longint ret_byte_count;
  longint r_beat_count;
  longint last_r_cycle;
  longint req_ready_high_cycles;
  longint req_accept_count;

  localparam int RET_READY_LOW = 0;
  localparam int RET_READY_HIGH = 1;
  localparam int RET_READY_RANDOM = 2;

  function automatic beat_t ret_pins();
    beat_t beat;
    beat.last = ret_last;
    beat.lane_mask = ret_lane_mask;
    beat.error = ret_error;
    beat.data = ret_data;
    return beat;
  endfunction

  function automatic logic [255:0] lane_bits(logic [7:0] lanes);
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) bits[32*i +: 32] = {32{lanes[i]}};
    return bits;
  endfunction

  function automatic void check_outputs(bit held);
    beat_t beat;
    bit    reset_drop;

    // outputs in reset
    if (held) begin
      if (req_ready !== 1'b0) fail("req_ready is high while the core is in reset");
      if (ret_valid !== 1'b0) fail("ret_valid is high while the core is in reset");
      if (l2_arvalid !== 1'b0) fail("l2_arvalid is high while the core is in reset");
      if (l2_rready !== 1'b0) fail("l2_rready is high while the core is in reset");
    end

    if (wrapper_dirty || !reset_seen || !prev_outputs_valid) return;
    beat = ret_pins();
    reset_drop = low_edges >= 1;

    // senders hold valid and payload until ready
    if (prev_ret_valid && !prev_ret_ready && !reset_drop) begin
      if (ret_valid !== 1'b1) fail("ret_valid fell without a transfer");
      else if (beat != prev_ret_beat) begin
        fail($sformatf("return beat changed while waiting for ret_ready:\n  was %s\n  now %s",
                       scoreboard::show_beat(prev_ret_beat), scoreboard::show_beat(beat)));
      end
    end
    if (prev_ar_valid && !prev_ar_ready && !reset_drop) begin
      if (l2_arvalid !== 1'b1) fail("l2_arvalid fell without a transfer");
      else if (l2_araddr !== prev_araddr || l2_arid !== prev_arid) begin
        fail($sformatf("AR payload changed while waiting for l2_arready: %h/%h -> %h/%h", prev_arid, prev_araddr, l2_arid, l2_araddr));
      end
    end

    if (held) return;

    // constant AR fields
    if (l2_arlen !== 8'd0 || l2_arsize !== 3'd5 || l2_arburst !== 2'd1 || l2_arcache !== 4'b0011 || l2_arprot !== 3'b010) begin
      fail($sformatf("constant AR fields wrong: len %h size %h burst %h cache %h prot %h", l2_arlen, l2_arsize, l2_arburst, l2_arcache, l2_arprot));
    end

    // beat contents outside the lanes
    if (ret_valid) begin
      if ((ret_data & ~lane_bits(ret_lane_mask & ~ret_error)) != 256'd0) begin
        fail($sformatf("ret_data is not zero outside the good lanes: %s", scoreboard::show_beat(beat)));
      end
      if ((ret_error & ~ret_lane_mask) != 8'd0) fail($sformatf("ret_error %02h outside ret_lane_mask %02h", ret_error, ret_lane_mask));
    end
  endfunction

  function automatic void drive_inputs();
    queued_t item;

    // after a wrapper session the port flops hold shifted data until rst_n
    if (wrapper_dirty) begin
      slave.reset();
      l2_rvalid = 1'b0;
      l2_arready = 1'b0;
      ret_ready = 1'b0;
      req_valid = 1'b0;
      return;
    end

    // L2 side is reset with rst_n
    if (!rst_n) begin
      slave.reset();
      l2_rvalid = 1'b0;
      l2_arready = 1'b0;
    end else begin
      l2_arready = slave.arready();
      slave.choose(cycle);
      l2_rvalid = slave.presenting;
      if (slave.presenting) begin
        l2_rid = slave.current.id;
        l2_rresp = slave.response;
        l2_rdata = slave.data;
        l2_rlast = 1'b1;
      end else if (junk_inputs) begin
        l2_rid = 8'(random.next());
        l2_rresp = 2'(random.next());
        l2_rdata = random.wide();
        l2_rlast = 1'(random.next());
      end
    end

    // request port
    if (req_taken) req_valid = 1'b0;
    if (!req_valid && req_queue.size() > 0) begin
      if (req_queue[0].gap > 0) begin
        req_queue[0].gap--;
      end else begin
        item = req_queue.pop_front();
        req_valid = 1'b1;
        req_stream = item.request.stream;
        req_lane_mask = item.request.lane_mask;
        req_index = item.request.index;
      end
    end
    if (!req_valid && junk_inputs) begin
      req_stream = 3'(random.next());
      req_lane_mask = 8'(random.next());
      req_index = random.wide();
    end

    // return port
    case (ret_ready_mode)
      RET_READY_LOW: ret_ready = 1'b0;
      RET_READY_HIGH: ret_ready = 1'b1;
      default: ret_ready = random.chance(ret_ready_per_mille);
    endcase
  endfunction

  function automatic void take_transfers();
    request_t          request;
    expected_half_warp entry;
    beat_t             beat;
    string             complaint;
    int                stream;

    if (wrapper_dirty) begin
      req_taken = 1'b0;
      return;
    end

    // request accepted at the next edge
    req_taken = req_valid && req_ready;
    if (req_taken) begin
      request.stream = req_stream;
      request.lane_mask = req_lane_mask;
      request.index = req_index;
      stream = int'(req_stream);
      entry = board.push(request, cycle + 1);
      board.add_option(entry, model, desc_now[stream], generation_now[stream]);
      if (commit_pending[stream]) board.add_option(entry, model, commit_desc[stream], commit_generation[stream]);
      req_accept_count++;
    end

    // first cycle in which the head half-warp shows a beat
    if (ret_valid && board.pending.size() > 0 && board.pending[0].first_visible < 0) board.pending[0].first_visible = cycle;

    // return beat
    if (ret_valid && ret_ready) begin
      beat = ret_pins();
      complaint = board.check(beat, cycle + 1);
      if (complaint != "") fail(complaint);
      ret_beat_count++;
      ret_byte_count += 4 * $countones(beat.lane_mask & ~beat.error);
    end

    // AR
    if (l2_arvalid && l2_arready) begin
      complaint = slave.accept(l2_arid, l2_araddr, cycle + 1);
      if (complaint != "") fail(complaint);
    end

    // R
    if (l2_rvalid && l2_rready) begin
      slave.transferred(cycle + 1);
      r_beat_count++;
      last_r_cycle = cycle + 1;
    end
  endfunction

  function automatic void cycle_step();
    bit held;

    // outputs mean nothing before the first reset has acted
    held = core_held();
    if (held) reset_acted = 1'b1;
    if (!reset_acted) begin
      req_valid = 1'b0;
      ret_ready = 1'b0;
      l2_arready = 1'b0;
      l2_rvalid = 1'b0;
      return;
    end
    check_outputs(held);

    // rst_n drops every transfer in flight
    if (low_edges >= 3 && !flushed) begin
      board.reset();
      board.clear_counts();
      clear_descriptors();
      slave.error_bits = 4'd0;
      req_taken = 1'b0;
      flushed = 1'b1;
      wrapper_dirty = 1'b0;
    end
    if (low_edges == 0) flushed = 1'b0;

    drive_inputs();
    take_transfers();

    if (req_ready) req_ready_high_cycles++;

    prev_ret_valid = ret_valid;
    prev_ret_ready = ret_ready;
    prev_ret_beat = ret_pins();
    prev_ar_valid = l2_arvalid;
    prev_ar_ready = l2_arready;
    prev_araddr = l2_araddr;
    prev_arid = l2_arid;
    prev_outputs_valid = 1'b1;
  endfunction

  always @(negedge clk) begin
    rst_n = rst_n_level;
    apb_override = pin_hold;
    if (pin_hold) begin
      req_valid = pin_hold_value[0];
      req_stream = pin_hold_value[4:2];
      req_lane_mask = pin_hold_value[12:5];
      req_index = pin_hold_value[268:13];
      ret_ready = pin_hold_value[270];
      l2_arready = pin_hold_value[545];
      l2_rvalid = pin_hold_value[614];
      l2_rid = pin_hold_value[623:616];
      l2_rresp = pin_hold_value[625:624];
      l2_rlast = pin_hold_value[626];
      l2_rdata = pin_hold_value[882:627];
      apb_override_value = pin_hold_value[929:883];
    end
    if (bench_driving && !pin_hold) cycle_step();
    else prev_outputs_valid = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Test state and constants

  bit apb_timing_check;
  localparam logic [31:0] DESC_MASK [4] = '{32'hFFFF_FFFF, 32'h0000_00FF, 32'h0FFF_0FFF, 32'h0000_0107};
  logic [31:0] stream_cursor [8];
  localparam int STRIDE_CHOICES [16] = '{1, 2, 3, 4, 4, 6, 8, 8, 12, 16, 16, 24, 32, 64, 128, 0};
  localparam int STRIDES_ALIGNED [8] = '{4, 8, 12, 16, 20, 24, 28, 32};
  localparam int STRIDES_LONG [8] = '{36, 44, 52, 64, 80, 96, 112, 128};
  localparam int STRIDES_ODD [8] = '{1, 2, 3, 5, 6, 7, 10, 13};
  localparam int STRIDES_HALF [8] = '{2, 3, 4, 6, 8, 34, 64, 128};
  localparam int STRIDES_BYTE [8] = '{1, 2, 3, 7, 16, 33, 100, 128};

  // ---------------------------------------------------------------------------
  // Tests, in a class so that the simulator compiles each task once

  class bench_tests;

    // tags of spare lines that take the ways of a set before a case
    int spare_tag = 256;

    // ---------------------------------------------------------------------------
    // Waiting

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    function bit traffic_idle();
      return req_queue.size() == 0 && !req_valid && board.pending.size() == 0 && slave.outstanding() == 0 && !slave.presenting;
    endfunction

    // Everything returned, and no prefetch read started for a while
    task wait_drained(string what, int limit = 15000);
      int waited;
      int quiet;
      waited = 0;
      quiet = 0;
      while (quiet < 40) begin
        @(negedge clk);
        quiet = traffic_idle() ? quiet + 1 : 0;
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: traffic did not drain in %0d cycles (%0d requests queued, %0d half-warps owed, %0d reads outstanding)",
                         what, limit, req_queue.size(), board.pending.size(), slave.outstanding()));
          return;
        end
      end
    endtask

    task wait_beats(longint count, int limit = 40000);
      longint target;
      int waited;
      target = ret_beat_count + count;
      waited = 0;
      while (ret_beat_count < target) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%0d return beats did not arrive in %0d cycles", count, limit));
          return;
        end
      end
    endtask

    task wait_until_ns(real time_ns);
      while ($realtime < time_ns) @(negedge clk);
    endtask

    // clk stays low for one extra period, so it falls one cycle behind TCK and pclk
    task skip_clk_cycle();
      @(negedge clk);
      clk_parked = 1'b1;
      #(1.25 * clk_period);
      clk_parked = 1'b0;
    endtask

    // ---------------------------------------------------------------------------
    // APB

    function bit pclk_register(logic [11:0] addr);
      return addr[11:2] == 10'd0 || (addr >= REG_STAGE_BASE_LO && addr <= 12'h04F);
    endfunction

    task apb_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] read_data, output bit error);
      int wait_states;
      bit aborted;
      bit timed_out;
      apb.access(write, addr, data, read_data, error, wait_states, aborted, timed_out);
      if (timed_out) fail($sformatf("APB access to %03h got no pready in 400 pclk cycles", addr));
      else if (aborted) fail($sformatf("APB access to %03h was aborted", addr));
      if (apb_timing_check && pclk_register(addr) && wait_states != 0) begin
        fail($sformatf("APB access to pclk register %03h took %0d wait states", addr, wait_states));
      end
    endtask

    task write_register(logic [11:0] addr, logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb_access(1'b1, addr, data, unused, error);
      if (error) fail($sformatf("APB write of %08h to %03h got pslverr", data, addr));
    endtask

    task read_register(logic [11:0] addr, output logic [31:0] data);
      bit error;
      apb_access(1'b0, addr, 32'd0, data, error);
      if (error) fail($sformatf("APB read of %03h got pslverr", addr));
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
      logic [31:0] value;
      read_register(addr, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register %03h %s reads %08h, expected %08h (mask %08h)", addr, what, value, expected, mask));
      end
    endtask

    task expect_slverr(bit write, logic [11:0] addr, logic [31:0] data = 32'd0);
      logic [31:0] unused;
      bit error;
      apb_access(write, addr, data, unused, error);
      if (!error) fail($sformatf("APB %s of %03h completed without pslverr", write ? "write" : "read", addr));
    endtask

    // ---------------------------------------------------------------------------
    // Descriptors

    function descriptor_t make_desc(logic [39:0] base, int stride, int offset, int format, bit enable = 1'b1);
      descriptor_t desc;
      desc.base = base;
      desc.stride = 12'(stride);
      desc.offset = 12'(offset);
      desc.format = 3'(format);
      desc.enable = enable;
      return desc;
    endfunction

    function logic [31:0] desc_word(descriptor_t desc, int word);
      case (word)
        0: return desc.base[31:0];
        1: return {24'd0, desc.base[39:32]};
        2: return {4'd0, desc.offset, 4'd0, desc.stride};
        default: return {23'd0, desc.enable, 5'd0, desc.format};
      endcase
    endfunction

    task stage(descriptor_t desc);
      for (int w = 0; w < 4; w++) write_register(REG_STAGE_BASE_LO + 12'(4 * w), desc_word(desc, w));
      staging = desc;
    endtask

    // Half-warps of the stream may use the old or the new descriptor until the write completes
    task commit(int stream, bit expect_error = 1'b0);
      logic [31:0] unused;
      bit error;
      int generation;
      generation = ++generation_count;
      commit_desc[stream] = staging;
      commit_generation[stream] = generation;
      commit_pending[stream] = 1'b1;
      board.commit_started(model, stream, staging, generation);
      apb_access(1'b1, REG_COMMIT, 32'(stream), unused, error);
      if (error != expect_error) fail($sformatf("commit of stream %0d: pslverr %0b, expected %0b", stream, error, expect_error));
      if (error) begin
        board.commit_withdrawn(stream, generation);
      end else begin
        desc_now[stream] = staging;
        generation_now[stream] = generation;
      end
      commit_pending[stream] = 1'b0;
    endtask

    task set_descriptor(int stream, descriptor_t desc);
      stage(desc);
      commit(stream);
    endtask

    task expect_descriptor(int stream, descriptor_t desc);
      for (int w = 0; w < 4; w++) begin
        expect_register(REG_DESC + 12'(16 * stream + 4 * w), desc_word(desc, w), DESC_MASK[w], $sformatf("DESC[%0d] word %0d", stream, w));
      end
    endtask

    task expect_staging(descriptor_t desc);
      for (int w = 0; w < 4; w++) begin
        expect_register(REG_STAGE_BASE_LO + 12'(4 * w), desc_word(desc, w), DESC_MASK[w], "staging");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Requests

    function request_t make_request(int stream, logic [7:0] mask, logic [31:0] first, int step = 1);
      request_t request;
      request.stream = 3'(stream);
      request.lane_mask = mask;
      for (int i = 0; i < 8; i++) request.index[32*i +: 32] = first + 32'(i * step);
      return request;
    endfunction

    function void send(request_t request, int gap = 0);
      queued_t item;
      item.request = request;
      item.gap = gap;
      req_queue.push_back(item);
    endfunction

    // Word streams (base 0, stride 4, 32-bit) reach any byte address below 16 GB by index
    function logic [39:0] line_address(int tag, int set);
      return {13'(tag), 6'(set), 7'd0};
    endfunction

    function request_t word_request(int stream, logic [39:0] addr, logic [7:0] mask = 8'hFF, int step = 1);
      return make_request(stream, mask, 32'(addr >> 2), step);
    endfunction

    // Sectors that a list of half-warps touches, counted once each
    function int distinct_sectors(request_t requests [$]);
      bit seen [logic [34:0]];
      logic [39:0] addr;
      descriptor_t desc;
      foreach (requests[n]) begin
        desc = desc_now[requests[n].stream];
        for (int i = 0; i < 8; i++) begin
          if (!requests[n].lane_mask[i]) continue;
          addr = lane_address(desc, requests[n].index[32*i +: 32]);
          if (!desc.enable || misaligned(addr, desc.format)) continue;
          seen[addr[39:5]] = 1'b1;
        end
      end
      return seen.size();
    endfunction

    // ---------------------------------------------------------------------------
    // Registers that follow the traffic

    task clear_counters();
      write_register(REG_CMD, 32'h2);
      board.clear_counts();
    endtask

    task read_counters(output longint hits, output longint misses, output longint prefetches, output longint parity);
      logic [31:0] value;
      read_register(REG_HIT_COUNT, value);
      hits = value;
      read_register(REG_MISS_COUNT, value);
      misses = value;
      read_register(REG_PREFETCH_COUNT, value);
      prefetches = value;
      read_register(REG_PARITY_COUNT, value);
      parity = value;
    endtask

    // HIT_COUNT + MISS_COUNT is the number of demand line lookups, whatever the timing
    task check_lookup_counters(string what, bit prefetch_off = 1'b0);
      longint hits;
      longint misses;
      longint prefetches;
      longint parity;
      read_counters(hits, misses, prefetches, parity);
      if (hits + misses != board.lines) begin
        fail($sformatf("%s: HIT_COUNT %0d + MISS_COUNT %0d, expected %0d line lookups", what, hits, misses, board.lines));
      end
      if (prefetch_off && prefetches != 0) fail($sformatf("%s: PREFETCH_COUNT is %0d with prefetch disabled", what, prefetches));
      if (parity != 0) fail($sformatf("%s: PARITY_COUNT is %0d", what, parity));
    endtask

    task check_error_register(string what, bit parity = 1'b0);
      logic [3:0] expected;
      expected = slave.error_bits | {1'b0, parity, 2'b00};
      expect_register(REG_ERROR, {28'd0, expected}, 32'hF, {what, " ERROR"});
    endtask

    task clear_error_register();
      write_register(REG_ERROR, 32'hF);
      slave.error_bits = 4'd0;
      expect_register(REG_ERROR, 32'd0, 32'hF, "after clearing");
    endtask

    task expect_idle_status(string what);
      expect_register(REG_STATUS, 32'h4, 32'h7, {what, " STATUS"});
    endtask

    // Invalidate through CMD and wait for STATUS to show it done
    task invalidate(string what, int limit = 20000);
      logic [31:0] status;
      longint started;
      write_register(REG_CMD, 32'h1);
      started = cycle;
      do begin
        read_register(REG_STATUS, status);
        if (cycle - started > limit) begin
          fail($sformatf("%s: invalidate still busy after %0d cycles", what, limit));
          return;
        end
      end while (status[0]);
    endtask

    // ---------------------------------------------------------------------------
    // L2 transfers of one sector, from the slave's logs

    function int ar_count(logic [39:0] addr, longint since);
      int count;
      count = 0;
      foreach (slave.ar_log[i]) if (slave.ar_log[i].addr[39:5] == addr[39:5] && slave.ar_log[i].cycle >= since) count++;
      return count;
    endfunction

    function int r_count(logic [39:0] addr, longint since);
      int count;
      count = 0;
      foreach (slave.r_log[i]) if (slave.r_log[i].addr[39:5] == addr[39:5] && slave.r_log[i].cycle >= since) count++;
      return count;
    endfunction

    // The nth AR of the sector since a cycle, counted from 0; cycle is -1 when there is none
    function transfer_t nth_ar(logic [39:0] addr, longint since, int nth);
      transfer_t found;
      int count;
      found.id = 8'd0;
      found.addr = addr;
      found.response = 2'd0;
      found.cycle = -1;
      count = 0;
      foreach (slave.ar_log[i]) begin
        if (slave.ar_log[i].addr[39:5] != addr[39:5] || slave.ar_log[i].cycle < since) continue;
        if (count == nth) return slave.ar_log[i];
        count++;
      end
      return found;
    endfunction

    function longint last_r_of(logic [39:0] addr, longint since);
      longint last;
      last = -1;
      foreach (slave.r_log[i]) if (slave.r_log[i].addr[39:5] == addr[39:5] && slave.r_log[i].cycle >= since) last = slave.r_log[i].cycle;
      return last;
    endfunction

    task wait_answer(logic [39:0] addr, longint since, string what, int limit = 2000);
      int waited;
      waited = 0;
      while (r_count(addr, since) == 0) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: no R beat for sector %h in %0d cycles", what, addr, limit));
          return;
        end
      end
    endtask

    task wait_ar(logic [39:0] addr, longint since, string what, int limit = 400);
      int waited;
      waited = 0;
      while (ar_count(addr, since) == 0) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: no read of sector %h in %0d cycles", what, addr, limit));
          return;
        end
      end
    endtask

    // Exactly one read of each of two sectors since a cycle, from one miss entry
    function void expect_one_entry(string what, logic [39:0] first, logic [39:0] second, longint since);
      transfer_t one;
      transfer_t other;
      if (ar_count(first, since) != 1 || ar_count(second, since) != 1) begin
        fail($sformatf("%s: %0d reads of sector %h and %0d of sector %h, expected one each", what,
                       ar_count(first, since), first, ar_count(second, since), second));
        return;
      end
      one = nth_ar(first, since, 0);
      other = nth_ar(second, since, 0);
      if (one.id[7:2] != other.id[7:2]) fail($sformatf("%s: sectors %h and %h read by miss entries %0d and %0d", what, first, second, one.id[7:2], other.id[7:2]));
    endfunction

    // With ret_ready low, the beats of six empty half-warps hold every return credit, so the
    // next lookup waits at the queue head
    task take_return_credits();
      ret_ready_mode = RET_READY_LOW;
      repeat (6) send(make_request(0, 8'h00, 32'd0));
      wait_cycles(30);
    endtask

    // Four lines that no case uses take the ways of the set, which is then invalidated, so
    // that no way holds a stale tag of A to E and allocations take the lowest empty way
    task fresh_set(int set);
      invalidate("fresh set");
      for (int w = 0; w < 4; w++) begin
        send(word_request(0, line_address(spare_tag, set)));
        spare_tag++;
      end
      wait_drained("fresh set");
      invalidate("fresh set");
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    task core_reset(int cycles = 24);
      @(negedge clk);
      rst_n_level = 1'b0;
      wait_cycles(cycles);
      rst_n_level = 1'b1;
    endtask

    // Waits for the slave's own reset synchronizer after the pin, except where a test
    // wants the access in the first cycle
    task apb_reset(int cycles = 10, bit wait_release = 1'b1);
      apb.set_reset(1'b0);
      repeat (cycles) @(negedge pclk);
      apb.set_reset(1'b1);
      if (wait_release) repeat (8) @(negedge pclk);
    endtask

    // Both domains, after power-up or a wrapper session, where neither side's state is known.
    // rst_n stays low until presetn has been low for ten pclk cycles, so the core side never
    // samples an APB handshake flop that its own reset has not cleared yet.
    task full_reset();
      @(negedge clk);
      rst_n_level = 1'b0;
      apb.set_reset(1'b0);
      repeat (10) @(negedge pclk);
      apb.set_reset(1'b1);
      rst_n_level = 1'b1;
      repeat (8) @(negedge pclk);
    endtask

    // ---------------------------------------------------------------------------
    // TAP

    task tap_ir(logic [3:0] code);
      logic [3:0] captured;
      tap.load_ir(code, captured);
      if (captured !== 4'b0101) fail($sformatf("IR capture value %b, expected 0101", captured));
    endtask

    task tap_dr(int width, logic [63:0] value, output logic [63:0] captured);
      tap.data_register(width, value, captured);
    endtask

    task set_wir(logic [2:0] code);
      logic [63:0] unused;
      tap_ir(IR_WIR);
      tap_dr(3, 64'(code), unused);
    endtask

    task expect_idcode(string what);
      logic [63:0] captured;
      tap_ir(IR_IDCODE);
      tap_dr(32, 64'd0, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %08h", what, captured[31:0]));
    endtask

    // Length of the register between TDI and TDO under the current instruction; the
    // register is left holding zeros, which is WS_BYPASS for the WIR
    task measure_dr(int longest, output int length);
      bit bits_in [];
      bit bits_out [];
      int count;
      count = longest + 16;
      bits_in = new[count];
      for (int i = 0; i < count; i++) bits_in[i] = i < count - 16 ? 1'(random.next()) : 1'b0;
      tap.shift_dr(count, bits_in, bits_out);
      length = -1;
      for (int delay = 1; delay <= longest && length < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int i = 0; i + delay < count; i++) if (bits_out[i + delay] !== bits_in[i]) same = 1'b0;
        if (same) length = delay;
      end
    endtask

    task expect_dr_length(int expected, string what);
      int length;
      measure_dr(expected + 4, length);
      if (length != expected) fail($sformatf("%s: register length %0d, expected %0d", what, length, expected));
    endtask

    // MBIST data register: [0] start, [1] done, [2] running, [16:3] fail flags
    // With other_scans set, an IDCODE and a BYPASS scan run between two polls; their
    // Update-DR must leave the start bit alone.
    task mbist_run(string what, output longint run_cycles, output logic [13:0] fail_flags, input int limit = 100000,
                   input bit other_scans = 1'b0);
      logic [63:0] captured;
      logic [63:0] other;
      longint started;
      longint seen_running;
      longint ready_mark;
      tap_ir(IR_MBIST);
      tap_dr(MBIST_LENGTH, 64'd0, captured);
      if (captured[2]) fail($sformatf("%s: MBIST status %05h shows a run before the start", what, captured[16:0]));
      tap_dr(MBIST_LENGTH, 64'd1, captured);
      started = cycle;
      seen_running = -1;
      ready_mark = 0;
      forever begin
        longint poll;
        longint ready_before;
        poll = cycle;
        ready_before = req_ready_high_cycles;
        tap_dr(MBIST_LENGTH, 64'd1, captured);
        if (captured[0] !== 1'b1) fail($sformatf("%s: MBIST start bit reads %b", what, captured[0]));
        if (captured[1]) begin
          if (captured[2]) fail($sformatf("%s: MBIST done and running together", what));
          if (poll < started + MARCH_CYCLES - 200) fail($sformatf("%s: MBIST done within %0d clk cycles, shorter than March C-", what, poll + 100 - started));
          run_cycles = poll + 60 - started;
          fail_flags = captured[16:3];
          break;
        end
        if (seen_running >= 0 && !captured[2]) fail($sformatf("%s: MBIST status %05h, the run stopped without done", what, captured[16:0]));
        // req_ready stays low from the end of one poll that finds the run going to the
        // start of the next one that does
        if (captured[2]) begin
          if (seen_running >= 0 && ready_before != ready_mark) fail($sformatf("%s: req_ready rose while MBIST was running", what));
          seen_running = poll;
          ready_mark = req_ready_high_cycles;
          if (other_scans) begin
            tap_ir(IR_IDCODE);
            tap_dr(32, 64'd0, other);
            if (other[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %08h during the run", what, other[31:0]));
            tap_ir(IR_BYPASS);
            tap_dr(1, 64'd0, other);
            tap_ir(IR_MBIST);
            other_scans = 1'b0;
            ready_mark = req_ready_high_cycles;
          end
        end
        if (cycle - started > limit) begin
          fail($sformatf("%s: MBIST not done after %0d cycles", what, limit));
          run_cycles = cycle - started;
          fail_flags = 14'h3FFF;
          break;
        end
      end
      tap_dr(MBIST_LENGTH, 64'd0, captured);
    endtask

    // ---------------------------------------------------------------------------
    // Start and end of a run

    task start_bench(real limit_ns);
      deadline_ns = limit_ns;
      repeat (10) @(negedge pclk);
      rst_n_level = 1'b1;
      apb.set_reset(1'b1);
      tap.set_reset(1'b1);
      wait_cycles(12);
    endtask

    task finish_run();
      wait_cycles(10);
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d checks failed", failures);
        $error("%0d checks failed", failures);
      end
      $finish;
    endtask

    // ---------------------------------------------------------------------------
    // Traffic generators

    function descriptor_t random_descriptor(logic [39:0] region, int span);
      descriptor_t desc;
      int stride;
      stride = STRIDE_CHOICES[random.below(16)];
      if (stride == 0) stride = random.range(1, 300);
      desc.base = region + 40'(random.below(span));
      if (random.chance(850)) desc.base[1:0] = 2'b00;
      desc.stride = 12'(stride);
      desc.offset = random.chance(750) ? 12'd0 : 12'(random.below(4096));
      desc.format = 3'(random.below(6));
      desc.enable = random.chance(920);
      return desc;
    endfunction

    function request_t random_request(int stream);
      request_t request;
      logic [31:0] cursor;
      int pattern;
      cursor = stream_cursor[stream];
      pattern = random.below(10);
      if (pattern == 9) cursor = 32'(random.below(4096));
      request = make_request(stream, 8'hFF, cursor, 1);
      case (pattern)
        5, 6: for (int i = 0; i < 8; i++) request.index[32*i +: 32] = cursor + 32'(random.below(64));
        7: for (int i = 0; i < 8; i++) request.index[32*i +: 32] = cursor + 32'(random.below(2));
        8: request = make_request(stream, 8'hFF, cursor, random.range(2, 5));
        default: ;
      endcase
      if (random.chance(150)) request.lane_mask = 8'(random.next());
      if (random.chance(20)) request.lane_mask = 8'h00;
      stream_cursor[stream] = (cursor + 32'd8) % 32'd4096;
      return request;
    endfunction

    function void random_slave_knobs();
      slave.arready_per_mille = random.range(300, 1000);
      slave.latency_low = random.range(1, 20);
      slave.latency_high = slave.latency_low + random.range(0, 60);
      slave.gap_per_mille = random.range(0, 300);
      slave.exokay_per_mille = 100;
      slave.in_order = 1'b0;
      ret_ready_mode = RET_READY_RANDOM;
      ret_ready_per_mille = random.range(400, 1000);
    endfunction

    // Keeps a few requests queued while the caller does something else
    task feed(int count, int streams, int gap_per_mille);
      for (int n = 0; n < count; n++) begin
        send(random_request(random.below(streams)), random.chance(gap_per_mille) ? random.range(1, 4) : 0);
        while (req_queue.size() > 16) @(negedge clk);
      end
    endtask

    // ---------------------------------------------------------------------------
    // workload: hit throughput, then the peak phase with fills and prefetch

    task test_workload();
      longint start_cycle;
      longint start_beats;
      longint start_bytes;
      longint start_fills;
      real    lookups;
      real    bytes;
      real    fills;
      real    start_ns;
      longint offered_cycles;
      longint hits;
      longint misses;
      longint prefetches;
      longint parity;
      logic [31:0] cold_cursor [8];

      start_bench(40000.0);
      slave.latency_low = 8;
      slave.latency_high = 14;
      slave.in_order = 1'b0;

      // resident streams 0 to 3, eight lines each in sets of their own
      for (int s = 0; s < 4; s++) set_descriptor(s, make_desc(40'h01_0000_0000 + 40'(s) * 40'h1_0400, 4, 0, 0));
      for (int k = 0; k < 32; k++) for (int s = 0; s < 4; s++) send(make_request(s, 8'hFF, 32'(8 * k)));
      wait_drained("warm-up");
      clear_counters();

      // pure hits, one half-warp a cycle, measured after the pipeline has filled
      begin_case("hit throughput");
      for (int n = 0; n < 1600; n++) send(make_request(n % 4, 8'hFF, 32'(8 * random.below(32))));
      wait_beats(300);
      start_cycle = cycle;
      start_beats = ret_beat_count;
      start_bytes = ret_byte_count;
      wait_cycles(800);
      lookups = real'(ret_beat_count - start_beats) / real'(cycle - start_cycle);
      bytes = real'(ret_byte_count - start_bytes) / real'(cycle - start_cycle);
      $display("FIGURE hit_lookups_per_cycle %0.4f", lookups);
      $display("FIGURE hit_bytes_per_cycle %0.4f", bytes);
      if (lookups < 1.0) fail($sformatf("hit phase returned %0.4f line lookups a cycle", lookups));
      if (bytes < 32.0) fail($sformatf("hit phase returned %0.4f bytes a cycle", bytes));
      wait_drained("hit phase");
      read_counters(hits, misses, prefetches, parity);
      if (hits != 1600 || misses != 0) fail($sformatf("hit phase: HIT_COUNT %0d MISS_COUNT %0d, expected 1600 and 0", hits, misses));

      // peak: three hits to one cold line of 4 sectors, with prefetch on
      // L2 returns every read in order after two cycles. Out of order, the lines at the
      // queue head wait behind younger reads, and the lookups behind them stop issuing misses.
      begin_case("peak window with fills and prefetch");
      slave.latency_low = 2;
      slave.latency_high = 2;
      slave.in_order = 1'b1;
      slave.gap_per_mille = 0;
      slave.arready_per_mille = 1000;
      write_register(REG_CTRL, 32'h1);

      // The cold streams start five sets apart, so that no cold line waits for a victim.
      // With the streams on the same sets, or sixteen sets apart, the tag pipe stalled in
      // 6 to 8% of the window's cycles on a set with no way free to evict.
      for (int s = 4; s < 8; s++) set_descriptor(s, make_desc(40'h02_0000_0000 + 40'(s - 4) * 40'h10_0280, 16, 0, 0));
      foreach (cold_cursor[s]) cold_cursor[s] = 32'd0;
      for (int n = 0; n < 3600; n++) begin
        if (n % 4 == 3) begin
          int s;
          s = 4 + (n / 4) % 4;
          send(make_request(s, 8'hFF, 32'(8) * cold_cursor[s]));
          cold_cursor[s]++;
        end else begin
          send(make_request((n + n / 4) % 4, 8'hFF, 32'(8 * random.below(32))));
        end
      end
      wait_beats(400);
      start_ns = $realtime;
      start_cycle = cycle;
      start_fills = r_beat_count;
      offered_cycles = 0;
      repeat (2000) begin
        @(posedge clk);
        if (l2_rvalid) offered_cycles++;
        @(negedge clk);
      end
      fills = real'(r_beat_count - start_fills) / real'(cycle - start_cycle);
      $display("FIGURE peak_start_ns %0.1f", start_ns);
      $display("FIGURE peak_end_ns %0.1f", $realtime);
      $display("FIGURE peak_fill_beats_per_cycle %0.4f", fills);
      $display("FIGURE peak_fill_offered_share %0.4f", real'(offered_cycles) / real'(cycle - start_cycle));
      if (req_queue.size() == 0) fail("peak phase ran out of requests inside its window");
      wait_drained("peak phase");
      check_lookup_counters("workload");
      check_error_register("workload");
      expect_idle_status("workload");
    endtask

    // ---------------------------------------------------------------------------
    // random: misses, merges, out-of-order and error responses, back-pressure everywhere

    // +rounds=N runs N rounds, with seeds from +seed up and a core reset between them
    task test_random();
      int rounds;
      if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
      start_bench(50000.0 * rounds);
      for (int round = 0; round < rounds; round++) begin
        if (round > 0) begin
          begin_case($sformatf("random: round with seed %0d", seed + round));
          random.reseed((seed + round) ^ name_hash(test_name));
          model.salt = mix(64'(seed + round) + 64'(name_hash(test_name)));
          core_reset();
          wait_cycles(10);
        end
        random_round();
      end
    endtask

    task random_round();
      longint hits;
      longint misses;
      longint prefetches;
      longint parity;
      bit     prefetch;

      model.error_low = 40'h03_0000_0000;
      model.error_high = 40'h03_0004_0000;
      model.slverr_per_mille = 15;
      model.decerr_per_mille = 10;
      random_slave_knobs();
      for (int s = 0; s < 8; s++) begin
        set_descriptor(s, random_descriptor(40'h03_0000_0000, 32'h3_0000));
        stream_cursor[s] = 32'(random.below(4096));
      end
      prefetch = random.chance(700);
      write_register(REG_CTRL, {31'd0, prefetch});

      feed(250, 8, 400);

      // a commit in mid-traffic
      begin_case("random: commit in mid-traffic");
      begin
        int s;
        s = random.below(8);
        stage(random_descriptor(40'h03_0000_0000, 32'h3_0000));
        fork
          feed(60, 8, 300);
          commit(s);
        join
      end

      // an invalidate in mid-traffic
      begin_case("random: invalidate in mid-traffic");
      feed(150, 8, 300);
      fork
        feed(80, 8, 300);
        invalidate("random");
      join

      // a beat with an id that no read has
      begin_case("random: unexpected rid");
      feed(100, 8, 300);
      slave.inject_bad_id = 1'b1;

      // ret_ready held low for a while
      begin_case("random: ret_ready held low");
      feed(100, 8, 200);
      ret_ready_mode = RET_READY_LOW;
      wait_cycles(150);
      random_slave_knobs();

      // other back-pressure
      feed(150, 8, 300);
      random_slave_knobs();
      slave.arready_per_mille = 1000;
      slave.latency_low = 1;
      slave.latency_high = 4;
      feed(150, 8, 100);

      wait_drained("random");
      if (slave.inject_bad_id) fail("the beat with an unknown id was never sent");
      read_counters(hits, misses, prefetches, parity);
      if (hits + misses != board.lines) fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, expected %0d line lookups", hits, misses, board.lines));
      if (!prefetch && prefetches != 0) fail($sformatf("PREFETCH_COUNT %0d with prefetch disabled", prefetches));
      if (parity != 0) fail($sformatf("PARITY_COUNT %0d", parity));
      check_error_register("random");
      clear_error_register();
      expect_idle_status("random");
      note($sformatf("%0d half-warps, %0d beats, %0d lines, %0d reads, %0d SLVERR, %0d DECERR, hits %0d misses %0d prefetches %0d",
                     board.half_warps, board.beats, board.lines, slave.reads, slave.slverr_beats, slave.decerr_beats, hits, misses, prefetches));
    endtask

    // ---------------------------------------------------------------------------
    // strides: every format, strides 1 to 128 bytes across lines, misaligned lanes,
    // SLVERR and DECERR sectors, a disabled stream, empty lane masks, address wrap

    task run_batch(string name, descriptor_t descs [8], int per_stream, bit prefetch);
      request_t request;
      begin_case({"strides: ", name});
      for (int s = 0; s < 8; s++) set_descriptor(s, descs[s]);
      write_register(REG_CTRL, {31'd0, prefetch});
      for (int k = 0; k < per_stream; k++) begin
        for (int s = 0; s < 8; s++) begin
          case (k % 6)
            0: request = make_request(s, 8'hFF, 32'(8 * k));
            1: request = make_request(s, 8'hFF, 32'(8 * k), 2);
            2: begin
              request = make_request(s, 8'hFF, 32'(8 * k));
              for (int i = 0; i < 8; i++) request.index[32*i +: 32] = 32'(8 * k + random.below(64));
            end
            3: request = make_request(s, 8'(random.next()), 32'(8 * k));
            4: request = make_request(s, 8'hFF, 32'(8 * k), 0);
            default: request = make_request(s, k == 5 ? 8'h00 : 8'hFF, 32'(8 * k + 7), -1);
          endcase
          send(request);
        end
      end
      wait_drained(name);
    endtask

    // Base plus offset is 2^40 - 1, and lane index 2^j with stride 1 or 128 adds 2^k for k
    // from 0 to 38. The address is 2^k - 1, so a carry starts at bit k + 1 and runs through
    // every prefix level of the adder to the top. Each lane meets every k.
    task carry_chain_case();
      request_t request;
      begin_case("strides: carry chains through the address adders");
      ret_ready_mode = RET_READY_HIGH;
      set_descriptor(0, make_desc(40'hFF_FFFF_FFFF, 1, 0, 3));
      set_descriptor(1, make_desc(40'hFF_FFFF_FFFF, 128, 0, 3));
      for (int stream = 0; stream < 2; stream++) begin
        for (int turn = 0; turn < 32; turn++) begin
          request = make_request(stream, 8'hFF, 32'd0);
          for (int i = 0; i < 8; i++) request.index[32*i +: 32] = 32'd1 << ((turn + i) % 32);
          send(request);
        end
      end
      wait_drained("carry chains");
    endtask

    // Counterexamples of the protocol models on line A, with stream 0 a word stream from 0

    // Stream 1 steps one line a half-warp from 0x2100, so its probe is line A; X waits at
    // the head with the DECERR of sector 0 while the probe comes by
    task probe_error_case();
      longint mark;
      longint hits;
      longint misses;
      longint prefetches;
      longint parity;
      begin_case("probe-error: a probe of A meets sector 0 in error while X still owes it");
      slave.latency_low = 4;
      slave.latency_high = 8;
      slave.arready_per_mille = 1000;
      ret_ready_mode = RET_READY_HIGH;
      set_descriptor(0, make_desc(40'd0, 4, 0, 0));
      set_descriptor(1, make_desc(LINE_A - 40'd384, 16, 0, 0));
      write_register(REG_CTRL, 32'h0);
      fresh_set(5);
      clear_counters();
      model.once_response[LINE_A[39:5]] = RESP_DECERR;
      take_return_credits();
      mark = cycle;
      send(word_request(0, LINE_A));
      wait_answer(LINE_A, mark, "probe-error");
      wait_cycles(4);
      write_register(REG_CTRL, 32'h1);
      for (int k = 0; k < 3; k++) send(make_request(1, 8'hFF, 32'(8 * k)));
      wait_cycles(80);
      write_register(REG_CTRL, 32'h0);
      read_counters(hits, misses, prefetches, parity);
      if (prefetches != 0) fail($sformatf("probe-error: PREFETCH_COUNT %0d, the probe of A was counted", prefetches));
      if (ar_count(LINE_A, mark) != 1) fail($sformatf("probe-error: sector 0 of A read %0d times while X still owed its error", ar_count(LINE_A, mark)));
      for (int sector = 1; sector < 4; sector++) begin
        if (ar_count(LINE_A + 40'(32 * sector), mark) != 0) fail($sformatf("probe-error: the dropped probe read sector %0d of A", sector));
      end
      ret_ready_mode = RET_READY_HIGH;
      wait_drained("probe-error");
      if (ar_count(LINE_A, mark) != 1) fail($sformatf("probe-error: sector 0 of A read %0d times", ar_count(LINE_A, mark)));
    endtask

    task error_wait_case();
      longint mark;
      begin_case("error-wait: a new half-warp for a sector that failed before");
      fresh_set(5);
      model.once_response[LINE_A[39:5]] = RESP_SLVERR;
      mark = cycle;
      send(word_request(0, LINE_A));
      wait_drained("error-wait, first");
      send(word_request(0, LINE_A));
      wait_drained("error-wait");
      if (ar_count(LINE_A, mark) != 2) fail($sformatf("error-wait: %0d reads of sector 0 of A, expected 2", ar_count(LINE_A, mark)));
    endtask

    // A stray R beat with SLVERR or DECERR names the miss entry of a read at L2 with another
    // sector. It sets ERROR bit 3 and the bit of its response, and leaves the sector alone,
    // so the real read returns good data and the next lookup of the line hits.
    task unknown_rid_case();
      logic [1:0]  response;
      logic [39:0] line;
      longint      mark;
      check_error_register("before the unknown l2_rid");
      clear_error_register();
      ret_ready_mode = RET_READY_HIGH;
      slave.arready_per_mille = 1000;
      slave.gap_per_mille = 0;
      slave.latency_low = 4;
      slave.latency_high = 4;
      set_descriptor(0, make_desc(40'd0, 4, 0, 0));
      write_register(REG_CTRL, 32'h0);
      for (int n = 0; n < 2; n++) begin
        response = n == 0 ? RESP_SLVERR : RESP_DECERR;
        begin_case($sformatf("strides: unknown l2_rid with %s", n == 0 ? "SLVERR" : "DECERR"));
        line = line_address(12 + n, 17);
        slave.delay_once[line[39:5]] = 60;
        mark = cycle;
        send(word_request(0, line, 8'h0F));
        wait_ar(line, mark, "unknown l2_rid");
        slave.bad_id_response = response;
        slave.bad_id_beside_read = 1'b1;
        slave.inject_bad_id = 1'b1;
        wait_drained("unknown l2_rid");
        slave.bad_id_beside_read = 1'b0;
        slave.bad_id_response = RESP_OKAY;
        if (slave.inject_bad_id) begin
          fail("the beat with an unknown l2_rid was never sent");
          slave.inject_bad_id = 1'b0;
        end
        if (slave.error_bits != (n == 0 ? 4'b1001 : 4'b1010)) fail($sformatf("unknown l2_rid: the beats sent give ERROR %04b in the model", slave.error_bits));
        check_error_register("unknown l2_rid");
        clear_error_register();
        send(word_request(0, line, 8'h0F));
        wait_drained("unknown l2_rid, second lookup");
        if (ar_count(line, mark) != 1) fail($sformatf("unknown l2_rid: sector %h read %0d times, the stray beat changed its state", line, ar_count(line, mark)));
      end
    endtask

    task test_strides();
      descriptor_t descs [8];
      logic [39:0] region;

      start_bench(60000.0);
      ret_ready_mode = RET_READY_RANDOM;
      ret_ready_per_mille = 850;
      slave.in_order = 1'b0;
      slave.latency_low = 2;
      slave.latency_high = 30;
      slave.arready_per_mille = 800;
      model.error_low = 40'h04_8000_0000;
      model.error_high = 40'h04_8100_0000;
      model.slverr_per_mille = 120;
      model.decerr_per_mille = 80;

      region = 40'h04_2000_0000;
      for (int s = 0; s < 8; s++) descs[s] = make_desc(region + 40'(s) * 40'h4_0000, STRIDES_ALIGNED[s], 0, 0);
      run_batch("32-bit, strides 4 to 32", descs, 12, 1'b0);

      for (int s = 0; s < 8; s++) descs[s] = make_desc(region + 40'h40_0000 + 40'(s) * 40'h4_0000, STRIDES_LONG[s], 4 * s, 0);
      run_batch("32-bit, strides 36 to 128", descs, 12, 1'b1);

      for (int s = 0; s < 8; s++) descs[s] = make_desc(region + 40'h80_0000 + 40'(s) * 40'h4_0000 + 40'(s % 4), STRIDES_ODD[s], s, 0);
      run_batch("32-bit, misaligned", descs, 12, 1'b0);

      for (int s = 0; s < 8; s++) descs[s] = make_desc(region + 40'hC0_0000 + 40'(s) * 40'h4_0000, STRIDES_HALF[s], s % 2, 1 + s % 2);
      run_batch("16-bit", descs, 12, 1'b1);

      for (int s = 0; s < 8; s++) descs[s] = make_desc(region + 40'h100_0000 + 40'(s) * 40'h4_0000, STRIDES_BYTE[s], 3 * s, 3 + s % 2);
      run_batch("8-bit", descs, 12, 1'b0);

      for (int s = 0; s < 8; s++) descs[s] = make_desc({HALF_REGION, 20'd0} + 40'(s) * 40'h1000, STRIDES_HALF[s] < 4 ? 2 * s + 2 : STRIDES_HALF[s], 2 * (s % 3), 5);
      run_batch("binary16", descs, 12, 1'b1);

      for (int s = 0; s < 8; s++) descs[s] = make_desc(40'h04_8000_0000 + 40'(s) * 40'h2_0000, STRIDES_ALIGNED[s] * (1 + s % 4), 0, s % 2);
      descs[6].offset = 12'd1;
      descs[7].enable = 1'b0;
      run_batch("error sectors", descs, 12, 1'b1);

      descs[0] = make_desc(40'hFF_FFFF_F000, 128, 0, 0);
      descs[1] = make_desc(40'hFF_FFFF_FF00, 4, 64, 0);
      descs[2] = make_desc(40'h00_0000_1000, 4095, 0, 3);
      descs[3] = make_desc(40'hFF_0000_0000, 2048, 4092, 1);
      descs[4] = make_desc(40'h80_0000_0000, 0, 0, 0);
      descs[5] = make_desc(40'h04_2300_0000, 128, 0, 2, 1'b0);
      descs[6] = make_desc(40'h04_2310_0000, 12, 2, 1);
      descs[7] = make_desc(40'h04_2320_0000, 4, 0, 5);
      run_batch("wrap and large indices", descs, 6, 1'b0);
      for (int k = 0; k < 8; k++) begin
        send(make_request(2, 8'hFF, 32'hFFFF_FF00 + 32'(8 * k)));
        send(make_request(3, 8'hFF, 32'hFFFF_FFF8 - 32'(8 * k), 3));
      end
      wait_drained("large indices");

      carry_chain_case();
      probe_error_case();
      error_wait_case();
      unknown_rid_case();

      check_lookup_counters("strides");
      check_error_register("strides");
      expect_idle_status("strides");
      if (slave.slverr_beats == 0 || slave.decerr_beats == 0) fail("no SLVERR or no DECERR response was exercised");
      if (board.error_lanes == 0) fail("no error lane was returned");
    endtask

    // ---------------------------------------------------------------------------
    // commit: register map, commits in mid-traffic, the three invalidate cases

    task register_map_checks();
      descriptor_t pattern;
      logic [11:0] invalid [10] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h054, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
      logic [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_HIT_COUNT, REG_MISS_COUNT, REG_PREFETCH_COUNT, REG_PARITY_COUNT, REG_DESC + 12'h34};
      begin_case("register map");

      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after reset");
      write_register(REG_CTRL, 32'h1);
      expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL");
      write_register(REG_CTRL, 32'hFFFF_FFFE);
      expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL");
      expect_register(REG_CMD, 32'h0, 32'hFFFF_FFFF, "CMD");
      expect_register(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT");
      expect_idle_status("after reset");
      expect_register(REG_ERROR, 32'h0, 32'hF, "ERROR after reset");
      for (int r = 0; r < 4; r++) expect_register(REG_HIT_COUNT + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, "counter after reset");
      for (int s = 0; s < 8; s++) expect_descriptor(s, '0);

      // staging registers hold what is written
      pattern = make_desc(40'hA5_5A5A_A5A5, 12'hABC, 12'h123, 5, 1'b1);
      stage(pattern);
      expect_staging(pattern);
      pattern = make_desc(40'h5A_A5A5_5A5A, 12'h543, 12'hEDC, 2, 1'b0);
      stage(pattern);
      expect_staging(pattern);

      // reserved formats are refused and leave the register alone
      expect_slverr(1'b1, REG_STAGE_FORMAT, 32'h0000_0106);
      expect_slverr(1'b1, REG_STAGE_FORMAT, 32'h0000_0007);
      expect_staging(pattern);

      // addresses with no register
      foreach (invalid[i]) begin
        expect_slverr(1'b0, invalid[i]);
        expect_slverr(1'b1, invalid[i], 32'hFFFF_FFFF);
      end

      // read-only registers
      foreach (read_only[i]) expect_slverr(1'b1, read_only[i], 32'h1234_5678);
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      for (int r = 0; r < 4; r++) expect_register(REG_HIT_COUNT + 12'(4 * r), 32'h0, 32'hFFFF_FFFF, "counter after a write");
      expect_descriptor(3, '0);
      expect_idle_status("after a write");

      // a committed descriptor reads back whole
      commit(6);
      expect_descriptor(6, pattern);
      expect_register(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "COMMIT after a commit");
    endtask

    // The prefetcher must have a read out when the invalidate starts; the design may
    // not take requests until every read has returned
    task invalidate_with_prefetch_outstanding();
      logic [39:0] base;
      logic [39:0] prefetched;
      bit          found;
      longint      reads_before;

      // one line a half-warp, so that the line step repeats and trains the prefetcher
      begin_case("invalidate with prefetch reads outstanding");
      base = 40'h05_0000_0000;
      set_descriptor(4, make_desc(base, 16, 0, 0));
      write_register(REG_CTRL, 32'h1);
      ret_ready_mode = RET_READY_HIGH;
      slave.latency_low = 300;
      slave.latency_high = 320;
      slave.arready_per_mille = 1000;
      for (int k = 0; k < 6; k++) send(make_request(4, 8'hFF, 32'(8 * k)), 3);
      wait_cycles(160);

      found = 1'b0;
      foreach (slave.waiting[i]) begin
        if (slave.waiting[i].addr >= base + 40'd768) begin
          found = 1'b1;
          prefetched = slave.waiting[i].addr;
        end
      end
      if (!found) begin
        fail("invalidate case: no prefetch read was outstanding, so the case did not run");
        return;
      end

      write_register(REG_CMD, 32'h1);
      wait_cycles(6);
      send(make_request(4, 8'hFF, 32'(8 * 40)));
      while (slave.outstanding() > 0) begin
        @(negedge clk);
        if (req_ready) begin
          fail("req_ready is high during an invalidate with L2 reads outstanding");
          break;
        end
      end
      invalidate_wait("invalidate with prefetch outstanding");
      write_register(REG_CTRL, 32'h0);
      wait_drained("invalidate with prefetch outstanding");

      // the prefetched line and a demanded one were dropped by the invalidate
      slave.latency_low = 4;
      slave.latency_high = 12;
      reads_before = slave.sector_reads(prefetched);
      send(make_request(4, 8'hFF, 32'((prefetched - base) >> 4)));
      wait_drained("after invalidate");
      if (slave.sector_reads(prefetched) == reads_before) fail($sformatf("prefetched sector %h still hit after the invalidate", prefetched));
      reads_before = slave.sector_reads(base);
      send(make_request(4, 8'hFF, 32'd0));
      wait_drained("after invalidate");
      if (slave.sector_reads(base) == reads_before) fail($sformatf("sector %h still hit after the invalidate", base));
    endtask

    task invalidate_wait(string what, int limit = 20000);
      logic [31:0] status;
      longint started;
      started = cycle;
      do begin
        read_register(REG_STATUS, status);
        if (cycle - started > limit) begin
          fail($sformatf("%s: invalidate still busy after %0d cycles", what, limit));
          return;
        end
      end while (status[0]);
    endtask

    // Hit half-warps held at the return port while the invalidate waits for them
    task invalidate_with_hit_in_flight();
      logic [39:0] base;
      logic [31:0] status;
      longint      reads_before;

      begin_case("invalidate with a hit in flight");
      base = 40'h05_1000_0000;
      set_descriptor(5, make_desc(base, 4, 0, 0));
      slave.latency_low = 4;
      slave.latency_high = 12;
      for (int k = 0; k < 32; k++) send(make_request(5, 8'hFF, 32'(8 * k)));
      wait_drained("warm before invalidate");

      ret_ready_mode = RET_READY_LOW;
      for (int k = 0; k < 6; k++) send(make_request(5, 8'hFF, 32'(8 * (k * 5 % 32))));
      wait_cycles(40);
      expect_register(REG_STATUS, 32'h0, 32'h4, "STATUS idle bit with beats waiting");
      write_register(REG_CMD, 32'h1);
      wait_cycles(6);
      send(make_request(5, 8'hFF, 32'd0));
      send(make_request(5, 8'hFF, 32'd8));
      for (int n = 0; n < 100; n++) begin
        @(negedge clk);
        if (req_ready) begin
          fail("req_ready is high during an invalidate with beats still owed");
          break;
        end
      end
      expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS busy with beats waiting");
      reads_before = slave.sector_reads(base);
      ret_ready_mode = RET_READY_HIGH;
      invalidate_wait("invalidate with a hit in flight");
      wait_drained("invalidate with a hit in flight");
      if (slave.sector_reads(base) == reads_before) fail("a line hit after the invalidate that should have cleared it");
    endtask

    // Half-warps still in the front end when the invalidate arrives
    task invalidate_mid_stream();
      begin_case("invalidate with half-warps ahead of the queue");
      ret_ready_mode = RET_READY_RANDOM;
      ret_ready_per_mille = 900;
      for (int n = 0; n < 240; n++) send(make_request(5, 8'hFF, 32'(8 * (n % 32))));
      wait_cycles(60);
      invalidate("invalidate in mid-stream");
      wait_drained("invalidate in mid-stream");
    endtask

    // A stream that steps one line a half-warp trains the prefetcher on lines 0 to 2, so its
    // probe is line 3. Sector 0 of line 3 is resident, so the probe hits the line and needs
    // no tag write. With hold set, L2 answers the probe's reads 150 cycles late and CMD bit 0
    // is written once they are out; otherwise the CMD write starts offset cycles after the
    // half-warps are sent, or before them for a negative offset. Prefetch is switched off
    // behind it, and the slow L2 keeps the invalidate busy until that has happened, so nothing
    // but the probe can fetch line 3 before the lookup at the end.
    task probe_invalidate_case(string what, logic [39:0] base, int offset, bit hold);
      logic [39:0] probed;
      logic [31:0] status;
      longint      mark;
      longint      done;
      longint      started;
      probed = base + 40'd384;
      set_descriptor(6, make_desc(base, 16, 0, 0));
      send(make_request(6, 8'h03, 32'd24));
      wait_drained(what);
      write_register(REG_CTRL, 32'h1);
      mark = cycle;
      if (hold) begin
        for (int sector = 1; sector < 4; sector++) slave.delay_once[probed[39:5] + 35'(sector)] = 150;
        for (int k = 0; k < 3; k++) send(make_request(6, 8'hFF, 32'(8 * k)));
        wait_ar(probed + 40'd32, mark, what);
        write_register(REG_CMD, 32'h1);
        write_register(REG_CTRL, 32'h0);
        expect_register(REG_STATUS, 32'h1, 32'h1, {what, " STATUS with the probe's reads at L2"});
      end else begin
        fork
          begin
            if (offset > 0) wait_cycles(offset);
            write_register(REG_CMD, 32'h1);
          end
          begin
            if (offset < 0) wait_cycles(-offset);
            for (int k = 0; k < 3; k++) send(make_request(6, 8'hFF, 32'(8 * k)));
          end
        join
        write_register(REG_CTRL, 32'h0);
      end

      // STATUS bit 0 stays high while a read is at L2 or its beat is on R
      started = cycle;
      do begin
        read_register(REG_STATUS, status);
        if (!status[0] && slave.outstanding() > 0) fail($sformatf("%s: invalidate done with %0d reads at L2", what, slave.outstanding()));
        if (cycle - started > 5000) begin
          fail($sformatf("%s: invalidate still busy after 5000 cycles", what));
          break;
        end
      end while (status[0]);
      done = cycle;
      if (hold) begin
        for (int sector = 1; sector < 4; sector++) begin
          if (r_count(probed + 40'(32 * sector), mark) != 1) fail($sformatf("%s: invalidate done before the probe's read of sector %0d came back", what, sector));
        end
      end
      wait_drained(what);
      expect_register(REG_ERROR, 32'h0, 32'h8, {what, " ERROR bit 3"});
      for (int sector = 0; sector < 4; sector++) begin
        if (ar_count(probed + 40'(32 * sector), done) != 0) fail($sformatf("%s: sector %0d of line %h read after the invalidate with no lookup of it", what, sector, probed));
      end

      // the invalidate cleared the probed line, so all four sectors are read again
      mark = cycle;
      send(make_request(6, 8'hFF, 32'd24));
      wait_drained(what);
      for (int sector = 0; sector < 4; sector++) begin
        if (ar_count(probed + 40'(32 * sector), mark) != 1) fail($sformatf("%s: sector %0d of the probed line %h was not read after the invalidate", what, sector, probed));
      end
    endtask

    task probe_drain_cases();
      ret_ready_mode = RET_READY_HIGH;
      slave.latency_low = 6;
      slave.latency_high = 10;
      slave.arready_per_mille = 1000;
      slave.gap_per_mille = 0;
      begin_case("invalidate-drain: CMD bit 0 written while L2 holds a probe's beats");
      probe_invalidate_case("invalidate-drain", 40'h05_3000_0000, 0, 1'b1);
      begin_case("probe-drain: invalidate in the cycles around a probe's acceptance");
      slave.latency_low = 80;
      slave.latency_high = 80;
      for (int step = 0; step < 8; step++) begin
        probe_invalidate_case($sformatf("probe-drain, offset %0d", step - 6), 40'h05_3001_0000 + 40'(step) * 40'h1000, step - 6, 1'b0);
      end
    endtask

    task test_commit();
      descriptor_t desc;
      int          stream;

      start_bench(60000.0);
      register_map_checks();

      // commits in mid-traffic on streams 1 to 3 while 0 to 3 run
      begin_case("commits in mid-traffic");
      random_slave_knobs();
      for (int s = 0; s < 4; s++) begin
        set_descriptor(s, make_desc(40'h05_4000_0000 + 40'(s) * 40'h2_0000, 4 * (s + 1), 0, 0));
        stream_cursor[s] = 32'd0;
      end
      for (int round = 0; round < 10; round++) begin
        stream = 1 + round % 3;
        desc = desc_now[stream];
        case (round % 5)
          0: desc.base = desc.base + 40'h1_0000;
          1: desc.stride = desc.stride + 12'd4;
          2: desc.format = 3'((int'(desc.format) + 1) % 6);
          3: desc.enable = 1'b0;
          default: begin
            desc.enable = 1'b1;
            desc.offset = desc.offset + 12'd64;
          end
        endcase
        stage(desc);
        fork
          feed(50, 4, 200);
          begin
            wait_cycles(15);
            commit(stream);
          end
        join
        expect_descriptor(stream, desc);
      end
      wait_drained("commits in mid-traffic");
      check_lookup_counters("commits in mid-traffic");

      invalidate_with_prefetch_outstanding();
      invalidate_with_hit_in_flight();
      invalidate_mid_stream();
      probe_drain_cases();

      check_lookup_counters("commit");
      check_error_register("commit");
      expect_idle_status("commit");
    endtask

    // ---------------------------------------------------------------------------
    // resets: rst_n, presetn and trst_n each alone in mid-traffic

    task program_streams(logic [39:0] region);
      for (int s = 0; s < 4; s++) begin
        set_descriptor(s, make_desc(region + 40'(s) * 40'h1_0000, 4 * (s + 1), 0, 0));
        stream_cursor[s] = 32'(random.below(4096));
      end
    endtask

    // rst_n falls zero to seven cycles after an R beat that the queue head waits for, so
    // that the reset meets the bypass of that fill in each of its stages. The first beat
    // after the reset comes from a disabled stream and must carry zero data.
    task reset_after_bypass();
      logic [39:0] line;
      longint      mark;
      begin_case("rst_n just after a fill taken through the bypass");
      ret_ready_mode = RET_READY_HIGH;
      slave.in_order = 1'b1;
      slave.arready_per_mille = 1000;
      slave.gap_per_mille = 0;
      slave.latency_low = 10;
      slave.latency_high = 10;
      for (int delay = 0; delay < 8; delay++) begin
        set_descriptor(0, make_desc(40'h06_2000_0000, 4, 0, 0));
        line = 40'h06_2000_0000 + 40'(128 * delay);
        mark = cycle;
        send(make_request(0, 8'hFF, 32'(32 * delay)));
        wait_answer(line, mark, "reset after the bypass");
        wait_cycles(delay);
        rst_n_level = 1'b0;
        wait_cycles(12);
        rst_n_level = 1'b1;
        wait_cycles(12);
        send(make_request(0, 8'hFF, 32'd0));
        wait_drained("reset after the bypass");
      end
    endtask

    // presetn falls at the pin in the first cycle after the setup phase of a commit, and the
    // bus goes low with it. The slave's own reset comes a few pclk cycles later, so the request
    // may still reach the clk side. The commit may then happen or not, but only for its stream.
    task commit_cut_after_setup(int stream);
      descriptor_t fresh;
      logic [31:0] words [4];
      logic [31:0] unused;
      bit          error;
      int          wait_states;
      bit          aborted;
      bit          timed_out;
      bit          matches_old;
      bit          matches_new;
      begin_case($sformatf("presetn at the pin just after the setup phase of a commit to stream %0d", stream));
      fresh = make_desc(40'h06_0020_0000 + 40'(stream) * 40'h100, 20, 8, 0);
      for (int s = 0; s < 8; s++) if (desc_now[s] == fresh) fail($sformatf("stream %0d already holds the staged descriptor", s));
      stage(fresh);
      fork
        apb.access(1'b1, REG_COMMIT, 32'(stream), unused, error, wait_states, aborted, timed_out);
      join_none
      wait (master_psel === 1'b1);
      apb.set_reset(1'b0);
      repeat (6) @(negedge pclk);
      apb.set_reset(1'b1);
      wait fork;
      if (!aborted) fail("the commit cut by presetn was not aborted at the master");
      repeat (8) @(negedge pclk);

      for (int s = 0; s < 8; s++) begin
        for (int w = 0; w < 4; w++) read_register(REG_DESC + 12'(16 * s + 4 * w), words[w]);
        matches_old = 1'b1;
        matches_new = 1'b1;
        for (int w = 0; w < 4; w++) begin
          if ((words[w] & DESC_MASK[w]) != (desc_word(desc_now[s], w) & DESC_MASK[w])) matches_old = 1'b0;
          if ((words[w] & DESC_MASK[w]) != (desc_word(fresh, w) & DESC_MASK[w])) matches_new = 1'b0;
        end
        if (s == stream && matches_new) begin
          desc_now[s] = fresh;
          generation_now[s] = ++generation_count;
          note($sformatf("commit cut after its setup phase: DESC[%0d] replaced", s));
        end else if (!matches_old) begin
          fail($sformatf("commit to stream %0d cut by presetn left DESC[%0d] = %08h %08h %08h %08h", stream, s, words[0], words[1], words[2], words[3]));
        end
      end
    endtask

    task test_resets();
      descriptor_t kept;
      descriptor_t old_desc;
      descriptor_t new_desc;
      logic [31:0] value;
      logic [31:0] words [4];
      logic [63:0] captured;
      longint      released;
      longint      accepted_before;
      bit          matches_old;
      bit          matches_new;
      int          generation;

      start_bench(60000.0);
      random_slave_knobs();
      slave.latency_high = slave.latency_low + 40;
      program_streams(40'h06_0000_0000);
      write_register(REG_CTRL, 32'h1);

      // Nothing has used the bypass register yet, which reset must have cleared
      begin_case("first beat after reset, from a disabled stream");
      send(make_request(0, 8'hFF, 32'd0));
      wait_drained("first beat");

      reset_after_bypass();
      random_slave_knobs();
      slave.latency_high = slave.latency_low + 40;
      program_streams(40'h06_0000_0000);
      write_register(REG_CTRL, 32'h1);

      // rst_n alone: the core drops its traffic, APB gets pslverr for core registers
      begin_case("rst_n alone");
      kept = make_desc(40'h06_0008_0000, 8, 0, 0);
      stage(kept);
      for (int n = 0; n < 160; n++) send(random_request(random.below(4)), random.chance(150) ? random.range(1, 4) : 0);
      wait_cycles(150);

      // a beat waits at the return port when rst_n falls; it may still go while the reset
      // travels through the synchronizer, but only whole and as predicted
      ret_ready_mode = RET_READY_LOW;
      for (int n = 0; n < 500 && !ret_valid; n++) @(negedge clk);
      wait_cycles(5);
      if (!ret_valid) fail("no return beat was waiting when rst_n fell");
      @(negedge clk);
      rst_n_level = 1'b0;
      wait_cycles(1);
      ret_ready_mode = RET_READY_RANDOM;
      wait_cycles(60);
      expect_slverr(1'b0, REG_CTRL);
      expect_slverr(1'b1, REG_CTRL, 32'h1);
      expect_slverr(1'b0, REG_STATUS);
      expect_slverr(1'b1, REG_ERROR, 32'hF);
      expect_slverr(1'b0, REG_HIT_COUNT);
      expect_slverr(1'b0, REG_DESC);
      commit(1, 1'b1);
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during core reset");
      expect_staging(kept);

      // a request waits at the port and must go in the first cycle req_ready rises
      send(make_request(0, 8'hFF, 32'd0));
      wait_cycles(5);
      if (!req_valid) fail("no request was waiting at the end of the core reset");
      accepted_before = req_accept_count;
      @(negedge clk);
      rst_n_level = 1'b1;
      released = cycle;
      while (!req_ready && cycle - released < 20) @(negedge clk);
      if (!req_ready) fail("req_ready did not rise after the core reset");
      @(negedge clk);
      if (req_accept_count == accepted_before) fail("the waiting request was not taken when req_ready rose");
      wait_drained("after rst_n");
      for (int s = 0; s < 8; s++) expect_descriptor(s, '0);
      expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after rst_n");
      check_lookup_counters("after rst_n", 1'b1);
      check_error_register("after rst_n");
      expect_idle_status("after rst_n");

      // staging survived, so a commit without staging brings the descriptor back
      commit(0);
      expect_descriptor(0, kept);
      program_streams(40'h06_0000_0000);
      write_register(REG_CTRL, 32'h1);

      // presetn alone, in the middle of a commit and of a core-register read
      begin_case("presetn alone");
      old_desc = desc_now[2];
      new_desc = make_desc(40'h06_0010_0000, 12, 4, 1);
      stage(new_desc);
      generation = ++generation_count;
      commit_desc[2] = new_desc;
      commit_generation[2] = generation;
      commit_pending[2] = 1'b1;
      board.commit_started(model, 2, new_desc, generation);
      fork
        feed(200, 4, 150);
        begin
          logic [31:0] unused;
          bit error;
          int wait_states;
          bit aborted;
          bit timed_out;
          wait_cycles(60);
          fork
            apb.access(1'b1, REG_COMMIT, 32'd2, unused, error, wait_states, aborted, timed_out);
          join_none
          repeat (2) @(negedge pclk);
          apb.set_reset(1'b0);
          repeat (6) @(negedge pclk);
          apb.set_reset(1'b1);
          wait fork;

          // the first pclk cycle after the reset
          apb_timing_check = 1'b0;
          expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID right after presetn");
          apb_timing_check = 1'b1;
          for (int w = 0; w < 4; w++) read_register(REG_DESC + 12'(32 + 4 * w), words[w]);
          matches_old = 1'b1;
          matches_new = 1'b1;
          for (int w = 0; w < 4; w++) begin
            if ((words[w] & DESC_MASK[w]) != (desc_word(old_desc, w) & DESC_MASK[w])) matches_old = 1'b0;
            if ((words[w] & DESC_MASK[w]) != (desc_word(new_desc, w) & DESC_MASK[w])) matches_new = 1'b0;
          end
          if (matches_new) begin
            desc_now[2] = new_desc;
            generation_now[2] = generation;
          end else begin
            if (!matches_old) fail($sformatf("commit cut by presetn left DESC[2] = %08h %08h %08h %08h", words[0], words[1], words[2], words[3]));
            board.commit_withdrawn(2, generation);
          end
          commit_pending[2] = 1'b0;
          note($sformatf("commit cut by presetn: descriptor %s", matches_new ? "replaced" : "kept"));

          // a core-register read cut by presetn, then the same read again
          fork
            apb.access(1'b0, REG_CTRL, 32'd0, unused, error, wait_states, aborted, timed_out);
          join_none
          repeat (3) @(negedge pclk);
          apb.set_reset(1'b0);
          repeat (4) @(negedge pclk);
          apb.set_reset(1'b1);
          wait fork;
          repeat (8) @(negedge pclk);
          expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL after presetn");
        end
      join
      expect_staging(new_desc);
      wait_drained("presetn");
      check_lookup_counters("presetn");
      commit_cut_after_setup(5);

      // trst_n alone, with the TAP in the middle of a scan
      begin_case("trst_n alone");
      tap_ir(IR_BYPASS);
      fork
        feed(200, 4, 150);
        begin
          bit bits [];
          bits = new[40];
          foreach (bits[i]) bits[i] = 1'(i % 3);
          tap.shift_dr_and_stay(20, bits);
          @(negedge tck);
          #3;
          tap.set_reset(1'b0);
          #30;
          tap.set_reset(1'b1);

          // the first TCK cycle after the reset reads IDCODE with no instruction load
          tap_dr(32, 64'd0, captured);
          if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE right after trst_n reads %08h", captured[31:0]));
          tap_ir(IR_WDR);
          expect_dr_length(1, "WBY after trst_n");
        end
      join
      wait_drained("trst_n");
      check_lookup_counters("trst_n");
      check_error_register("resets");
      expect_idle_status("resets");
    endtask

    // ---------------------------------------------------------------------------
    // mbist: all 14 macros through the TAP, entry with traffic in flight, no stale hits
    // afterwards, at speed after WS_INTEST, and an abort by trst_n

    // One half-warp on each of 16 resident lines, and one on the tag-0 line of each of
    // their sets; every one of them must go to L2 after MBIST
    task expect_all_miss(string what, logic [39:0] region);
      logic [39:0] addresses [$];
      int          reads_before [$];
      for (int set = 0; set < 16; set++) begin
        addresses.push_back(region + 40'(128 * set));
        addresses.push_back(40'(128 * set + 32 * (set % 4)));
      end
      foreach (addresses[i]) reads_before.push_back(slave.sector_reads(addresses[i]));
      foreach (addresses[i]) send(word_request(0, addresses[i]));
      wait_drained(what);
      foreach (addresses[i]) begin
        if (slave.sector_reads(addresses[i]) == reads_before[i]) fail($sformatf("%s: sector %h hit a stale line", what, addresses[i]));
      end
    endtask

    task warm_lines(logic [39:0] region);
      for (int set = 0; set < 16; set++) begin
        for (int sector = 0; sector < 4; sector++) send(word_request(0, region + 40'(128 * set + 32 * sector)));
      end
      wait_drained("warm-up");
    endtask

    // Every way holds tag 0 with good parity after March C-, so Z matches all four of them
    task zero_tag_line(string what);
      longint mark;
      longint hits;
      longint misses;
      longint prefetches;
      longint parity;
      clear_counters();
      mark = cycle;
      send(word_request(0, LINE_Z));
      wait_drained(what);
      read_counters(hits, misses, prefetches, parity);
      if (ar_count(LINE_Z, mark) != 1) fail($sformatf("%s: first lookup of Z made %0d reads, expected 1", what, ar_count(LINE_Z, mark)));
      if (hits != 0 || misses != 1) fail($sformatf("%s: first lookup of Z: HIT_COUNT %0d MISS_COUNT %0d, expected 0 and 1", what, hits, misses));
      send(word_request(0, LINE_Z));
      wait_drained(what);
      read_counters(hits, misses, prefetches, parity);
      if (ar_count(LINE_Z, mark) != 1) fail($sformatf("%s: second lookup of Z read it again", what));
      if (hits != 1 || misses != 1) fail($sformatf("%s: second lookup of Z: HIT_COUNT %0d MISS_COUNT %0d, expected 1 and 1", what, hits, misses));

      // only Z's way took the read, so four new lines of the set take a way each and then hit
      for (int tag = 1; tag < 5; tag++) send(word_request(0, LINE_Z + 40'(tag * 32'h2000) + 40'h70_0000));
      wait_drained(what);
      mark = cycle;
      for (int tag = 1; tag < 5; tag++) send(word_request(0, LINE_Z + 40'(tag * 32'h2000) + 40'h70_0000));
      wait_drained(what);
      for (int tag = 1; tag < 5; tag++) begin
        if (ar_count(LINE_Z + 40'(tag * 32'h2000) + 40'h70_0000, mark) != 0) fail($sformatf("%s: line %0d of the set did not stay in a way of its own", what, tag));
      end
    endtask

    task test_mbist();
      logic [39:0]  busy_lines;
      logic [39:0]  idle_lines;
      longint       run_cycles;
      logic [13:0]  fail_flags;
      logic [63:0]  captured;
      logic [31:0]  status;
      logic [963:0] quiet_ports;
      logic [963:0] seen;

      // busy_lines take traffic around MBIST; idle_lines are only warmed, then checked
      start_bench(100000.0);
      busy_lines = 40'h00_0006_0000;
      idle_lines = 40'h00_0007_0000;
      set_descriptor(0, make_desc(40'd0, 4, 0, 0));
      slave.latency_low = 4;
      slave.latency_high = 20;
      slave.in_order = 1'b0;
      warm_lines(busy_lines);
      warm_lines(idle_lines);

      // MBIST entry while hit half-warps stream in
      begin_case("MBIST entry with half-warps in flight");
      ret_ready_mode = RET_READY_RANDOM;
      ret_ready_per_mille = 800;
      for (int n = 0; n < 300; n++) send(word_request(0, busy_lines + 40'(128 * (n % 16) + 32 * (n % 4))));
      wait_cycles(40);
      fork
        mbist_run("MBIST", run_cycles, fail_flags);
        begin
          wait_cycles(1500);
          read_register(REG_STATUS, status);
          if (!status[1]) fail($sformatf("STATUS %08h does not show MBIST active during the run", status));
        end
      join
      $display("FIGURE mbist_cycles %0d", run_cycles);
      if (fail_flags != 14'd0) fail($sformatf("MBIST fail flags %04h on good macros", fail_flags));
      if (run_cycles > MBIST_AT_SPEED) fail($sformatf("MBIST took %0d clk cycles", run_cycles));
      wait_drained("traffic held by MBIST");
      expect_idle_status("after MBIST");
      begin_case("empty-match: line Z after March C-");
      zero_tag_line("Z after MBIST");
      begin_case("no stale hits after MBIST");
      expect_all_miss("after MBIST", idle_lines);

      // WS_INTEST, then MBIST with the WIR still in WS_INTEST
      begin_case("WS_INTEST then MBIST at speed");
      bench_driving = 1'b0;
      wrapper_dirty = 1'b1;
      // Input cells keep holding under WS_INTEST, through the core reset, so the pattern
      // shifted in presents no request and no R beat, and ret_ready and l2_arready high.
      set_wir(WS_INTEST);
      tap_ir(IR_WDR);
      quiet_ports = '0;
      quiet_ports[270] = 1'b1;
      quiet_ports[545] = 1'b1;
      wbr_scan(quiet_ports, seen);
      tap_ir(IR_MBIST);

      // the clock switch needs a few TCK and clk edges to hand the core tree back
      #100;
      bench_driving = 1'b1;
      full_reset();
      wait_cycles(10);
      mbist_run("MBIST after WS_INTEST", run_cycles, fail_flags);
      $display("FIGURE mbist_after_intest_cycles %0d", run_cycles);
      if (fail_flags != 14'd0) fail($sformatf("MBIST after WS_INTEST: fail flags %04h", fail_flags));
      if (run_cycles > MBIST_AT_SPEED) fail($sformatf("MBIST after WS_INTEST took %0d clk cycles, so it did not run at speed", run_cycles));
      set_wir(WS_BYPASS);
      full_reset();
      wait_cycles(10);
      set_descriptor(0, make_desc(40'd0, 4, 0, 0));
      begin_case("empty-match: line Z after March C- and a core reset");
      zero_tag_line("Z after MBIST and reset");

      // trst_n stops a run; the cache comes back invalid and the traffic goes on
      begin_case("MBIST abort by trst_n");
      warm_lines(busy_lines);
      warm_lines(idle_lines);
      for (int n = 0; n < 100; n++) send(word_request(0, busy_lines + 40'(128 * (n % 16))));
      wait_cycles(20);
      tap_ir(IR_MBIST);
      tap_dr(MBIST_LENGTH, 64'd1, captured);
      wait_cycles(600);
      tap_dr(MBIST_LENGTH, 64'd1, captured);
      if (!captured[2]) fail($sformatf("MBIST status %05h: not running before the abort", captured[16:0]));
      @(negedge tck);
      #3;
      tap.set_reset(1'b0);
      #40;
      tap.set_reset(1'b1);
      wait_drained("after the MBIST abort");
      expect_register(REG_STATUS, 32'h4, 32'h7, "STATUS after the MBIST abort");
      expect_idcode("after the MBIST abort");
      expect_all_miss("after the MBIST abort", idle_lines);

      // start falls while the run goes: the same as an abort by trst_n
      begin_case("MBIST abort by the start bit");
      warm_lines(idle_lines);
      tap_ir(IR_MBIST);
      tap_dr(MBIST_LENGTH, 64'd1, captured);
      wait_cycles(300);
      tap_dr(MBIST_LENGTH, 64'd1, captured);
      if (!captured[2]) fail($sformatf("MBIST status %05h: not running before the abort", captured[16:0]));
      tap_dr(MBIST_LENGTH, 64'd0, captured);
      tap_dr(MBIST_LENGTH, 64'd0, captured);
      if (captured[2]) fail($sformatf("MBIST status %05h: still running after start fell", captured[16:0]));
      expect_all_miss("after start fell", idle_lines);

      // start falls while the entry still waits for a beat held at the return port
      begin_case("MBIST abort while the entry drains");
      warm_lines(busy_lines);
      ret_ready_mode = RET_READY_LOW;
      for (int n = 0; n < 12; n++) send(word_request(0, busy_lines + 40'(128 * n)));
      wait_cycles(40);
      tap_dr(MBIST_LENGTH, 64'd1, captured);
      wait_cycles(200);
      tap_dr(MBIST_LENGTH, 64'd0, captured);
      wait_cycles(40);
      ret_ready_mode = RET_READY_RANDOM;
      wait_drained("after an abort in the drain");
      expect_idle_status("after an abort in the drain");

      check_lookup_counters("mbist");
      check_error_register("mbist");
    endtask

    // mbist_fail: +stuck_macro=N must set exactly fail flag N
    task test_mbist_fail();
      longint      run_cycles;
      logic [13:0] fail_flags;
      int          stuck;
      start_bench(40000.0);
      if (!$value$plusargs("stuck_macro=%d", stuck)) begin
        fail("the mbist_fail run needs +stuck_macro=N");
        return;
      end
      begin_case("MBIST with a stuck macro, IDCODE and BYPASS scans during the run");
      mbist_run("MBIST with a stuck bit", run_cycles, fail_flags, 100000, 1'b1);
      if (fail_flags != 14'(1 << stuck)) fail($sformatf("MBIST fail flags %04h, expected only flag %0d", fail_flags, stuck));
      if (run_cycles > MBIST_AT_SPEED) fail($sformatf("MBIST took %0d clk cycles", run_cycles));

      // TCK keeps one phase against clk, so the flags are read again after clk has lost a
      // cycle; they must not depend on when they are sampled
      begin_case("MBIST fail flags at another clk phase");
      for (int turn = 0; turn < 2; turn++) begin
        logic [63:0] captured;
        skip_clk_cycle();
        tap_ir(IR_MBIST);
        tap_dr(MBIST_LENGTH, 64'd0, captured);
        if (captured[16:3] != 14'(1 << stuck) || captured[2:1] != 2'b01) fail($sformatf("MBIST status %05h after the run, expected flag %0d and done", captured[16:0], stuck));
      end
    endtask

    // ---------------------------------------------------------------------------
    // wrapper: TAP registers, WIR, WBY and the 964-cell WBR

    // Input cells: the request inputs, ret_ready, l2_arready, the R inputs and the APB inputs
    function logic [WBR_LENGTH-1:0] wbr_inputs();
      logic [WBR_LENGTH-1:0] mask;
      mask = '0;
      mask[0] = 1'b1;
      mask[268:2] = '1;
      mask[270] = 1'b1;
      mask[545] = 1'b1;
      mask[614] = 1'b1;
      mask[882:616] = '1;
      mask[929:883] = '1;
      return mask;
    endfunction

    // Pin of every cell, cell 0 (req_valid) next to TDI
    function logic [WBR_LENGTH-1:0] wbr_pins();
      logic [WBR_LENGTH-1:0] cells;
      cells[0] = req_valid;
      cells[1] = req_ready;
      cells[4:2] = req_stream;
      cells[12:5] = req_lane_mask;
      cells[268:13] = req_index;
      cells[269] = ret_valid;
      cells[270] = ret_ready;
      cells[271] = ret_last;
      cells[279:272] = ret_lane_mask;
      cells[287:280] = ret_error;
      cells[543:288] = ret_data;
      cells[544] = l2_arvalid;
      cells[545] = l2_arready;
      cells[585:546] = l2_araddr;
      cells[593:586] = l2_arid;
      cells[601:594] = l2_arlen;
      cells[604:602] = l2_arsize;
      cells[606:605] = l2_arburst;
      cells[610:607] = l2_arcache;
      cells[613:611] = l2_arprot;
      cells[614] = l2_rvalid;
      cells[615] = l2_rready;
      cells[623:616] = l2_rid;
      cells[625:624] = l2_rresp;
      cells[626] = l2_rlast;
      cells[882:627] = l2_rdata;
      cells[883] = apb_psel;
      cells[884] = apb_penable;
      cells[885] = apb_pwrite;
      cells[897:886] = apb_paddr;
      cells[929:898] = apb_pwdata;
      cells[961:930] = apb_prdata;
      cells[962] = apb_pready;
      cells[963] = apb_pslverr;
      return cells;
    endfunction

    task drive_wbr_inputs(logic [WBR_LENGTH-1:0] cells);
      pin_hold_value = cells;
      pin_hold = 1'b1;
      wait_cycles(2);
    endtask

    function logic [WBR_LENGTH-1:0] random_cells();
      logic [WBR_LENGTH-1:0] cells;
      for (int i = 0; i < WBR_LENGTH; i += 64) cells[i +: 64] = random.next();
      return cells;
    endfunction

    // Scan bit k enters first and ends in the cell farthest from TDI, so it is cell 963 - k
    function void cells_to_bits(logic [WBR_LENGTH-1:0] cells, ref bit bits []);
      for (int k = 0; k < WBR_LENGTH; k++) bits[k] = cells[WBR_LENGTH - 1 - k];
    endfunction

    function logic [WBR_LENGTH-1:0] bits_to_cells(bit bits [], int first);
      logic [WBR_LENGTH-1:0] cells;
      for (int k = 0; k < WBR_LENGTH; k++) cells[WBR_LENGTH - 1 - k] = bits[first + k];
      return cells;
    endfunction

    function void compare_cells(string what, logic [WBR_LENGTH-1:0] seen, logic [WBR_LENGTH-1:0] expected, logic [WBR_LENGTH-1:0] mask);
      logic [WBR_LENGTH-1:0] wrong;
      string cells;
      int shown;
      wrong = (seen ^ expected) & mask;
      if (wrong == '0) return;
      cells = "";
      shown = 0;
      for (int i = 0; i < WBR_LENGTH && shown < 12; i++) begin
        if (wrong[i]) begin
          cells = {cells, $sformatf(" %0d", i)};
          shown++;
        end
      end
      fail($sformatf("%s: %0d WBR cells differ, first at cells%s", what, $countones(wrong), cells));
    endfunction

    // One scan of the WBR: capture, then shift in the given cells
    task wbr_scan(logic [WBR_LENGTH-1:0] load, output logic [WBR_LENGTH-1:0] captured, input int pause_at = 0);
      bit bits_in [];
      bit bits_out [];
      bits_in = new[WBR_LENGTH];
      cells_to_bits(load, bits_in);
      clk_parked = 1'b1;
      tap.shift_dr_paused(WBR_LENGTH, bits_in, bits_out, pause_at, 9);
      clk_parked = 1'b0;
      captured = bits_to_cells(bits_out, 0);
    endtask

    // Two lengths in one Shift-DR: what comes out second is exactly what went in first
    task wbr_pass_through(string what, output logic [WBR_LENGTH-1:0] captured, output logic [WBR_LENGTH-1:0] left, input int pause_at = 0);
      bit bits_in [];
      bit bits_out [];
      int wrong;
      bits_in = new[2 * WBR_LENGTH];
      foreach (bits_in[k]) bits_in[k] = 1'(random.next());
      clk_parked = 1'b1;
      tap.shift_dr_paused(2 * WBR_LENGTH, bits_in, bits_out, pause_at, 7);
      clk_parked = 1'b0;
      wrong = 0;
      for (int k = 0; k < WBR_LENGTH; k++) if (bits_out[WBR_LENGTH + k] !== bits_in[k]) wrong++;
      if (wrong != 0) fail($sformatf("%s: %0d of %0d bits did not come through the WBR", what, wrong, WBR_LENGTH));
      captured = bits_to_cells(bits_out, 0);
      left = bits_to_cells(bits_in, WBR_LENGTH);
    endtask

    task test_wrapper();
      logic [63:0] captured;
      logic [WBR_LENGTH-1:0] pins_in;
      logic [WBR_LENGTH-1:0] loaded;
      logic [WBR_LENGTH-1:0] next_load;
      logic [WBR_LENGTH-1:0] seen;
      bit bits [];

      start_bench(400000.0);

      // TAP registers
      begin_case("TAP registers");
      tap_dr(32, 64'd0, captured);
      if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n reads %08h", captured[31:0]));
      expect_idcode("IDCODE instruction");
      begin
        bit code [];
        bit unused [];
        code = new[4];
        foreach (code[i]) code[i] = IR_IDCODE[i];
        tap.scan(1'b1, 4, code, unused, 2, 3);
        tap_dr(32, 64'd0, captured);
        if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after an IR scan paused in Pause-IR reads %08h", captured[31:0]));
      end
      tap_ir(IR_BYPASS);
      expect_dr_length(1, "BYPASS");
      tap_dr(1, 64'd1, captured);
      if (captured[0] !== 1'b0) fail("BYPASS does not capture 0");
      tap_ir(4'h0);
      expect_dr_length(1, "instruction 0");
      tap_ir(4'hA);
      expect_dr_length(1, "instruction A");
      tap_ir(IR_WIR);
      expect_dr_length(3, "WIR");
      tap_ir(IR_WDR);
      expect_dr_length(1, "WBY under WS_BYPASS");

      // Capture straight to Update: the IR takes its capture value 0101, which selects
      // BYPASS, and the WIR writes back what it captured
      begin_case("TAP capture with no shift");
      tap.capture_only(1'b1);
      tap_dr(1, 64'd1, captured);
      if (captured[0] !== 1'b0) fail("the IR does not select BYPASS after a capture with no shift");
      expect_dr_length(1, "IR capture value 0101");
      set_wir(3'd6);
      tap.capture_only(1'b0);
      tap_dr(3, 64'd0, captured);
      if (captured[2:0] !== 3'd6) fail($sformatf("WIR reads %0d after a capture with no shift, expected 6", captured[2:0]));

      // WP_ instructions and unused codes keep WBY
      begin_case("WBY under WP_ and unused WIR codes");
      bench_driving = 1'b0;
      wrapper_dirty = 1'b1;
      for (int code = 3; code < 8; code++) begin
        set_wir(3'(code));
        tap_ir(IR_WDR);
        expect_dr_length(1, $sformatf("WBY under WIR code %0d", code));
      end
      set_wir(WS_BYPASS);
      bench_driving = 1'b1;
      full_reset();
      wait_cycles(10);

      // back the request port up, then EXTEST must still capture every input pin
      begin_case("EXTEST capture with the request port backed up");
      set_descriptor(0, make_desc(40'h07_0000_0000, 4, 0, 0));
      ret_ready_mode = RET_READY_LOW;
      for (int n = 0; n < 120; n++) send(make_request(0, 8'hFF, 32'(8 * n)));
      wait_cycles(300);
      if (req_ready) fail("the request port did not back up with ret_ready low");
      req_queue.delete();
      bench_driving = 1'b0;
      wrapper_dirty = 1'b1;
      set_wir(WS_EXTEST);
      tap_ir(IR_WDR);

      // two lengths in one Shift-DR, resting in Pause-DR halfway: the full length, the
      // inputs captured whatever the port state, and the outputs driven from the cells
      pins_in = random_cells();
      drive_wbr_inputs(pins_in);
      wbr_pass_through("WS_EXTEST", seen, loaded, 700);
      compare_cells("EXTEST capture of the input pins", seen, pins_in, wbr_inputs());
      compare_cells("EXTEST output pins", wbr_pins(), loaded, ~wbr_inputs());

      // inputs captured again, outputs held through capture
      begin_case("EXTEST capture with outputs held");
      pins_in = random_cells();
      drive_wbr_inputs(pins_in);
      next_load = random_cells();
      wbr_scan(next_load, seen);
      compare_cells("EXTEST capture of the input pins", seen, pins_in, wbr_inputs());
      compare_cells("EXTEST output cells held in capture", seen, loaded, ~wbr_inputs());
      compare_cells("EXTEST output pins", wbr_pins(), next_load, ~wbr_inputs());

      // INTEST: input cells hold through capture. While the WIR is loaded the cells run
      // on clk and pclk under WS_EXTEST, so they hold the pins as last driven.
      begin_case("WS_INTEST pass-through");
      set_wir(WS_INTEST);
      tap_ir(IR_WDR);
      drive_wbr_inputs(random_cells());
      wbr_pass_through("WS_INTEST", seen, next_load);
      compare_cells("INTEST input cells held in capture", seen, pins_in, wbr_inputs());

      // The APB input cells are loaded with zeros and then hold under WP_INTEST, so the
      // slave must not answer the access that the pins offer
      begin_case("WP_INTEST: APB input cells hold against the pins");
      next_load = random_cells();
      next_load[929:883] = '0;
      wbr_scan(next_load, seen);
      set_wir(3'd3);
      apb_reset();
      pins_in = random_cells();
      pins_in[883] = 1'b1;
      pins_in[897:886] = REG_ID;
      drive_wbr_inputs(pins_in);
      for (int n = 0; n < 12; n++) begin
        @(negedge pclk);
        if (apb_pready !== 1'b0) begin
          fail("WP_INTEST: the APB slave answered an access at the pins");
          break;
        end
      end

      // trst_n with TCK parked in Shift-DR of WS_EXTEST
      begin_case("trst_n with TCK parked in WS_EXTEST");
      set_wir(WS_EXTEST);
      tap_ir(IR_WDR);
      bits = new[300];
      foreach (bits[i]) bits[i] = 1'(random.next());
      tap.shift_dr_and_stay(300, bits);
      tck_parked = 1'b1;
      #45;
      tap.set_reset(1'b0);
      #50;
      tap.set_reset(1'b1);

      // with TCK still parked, the core and APB trees must run on their own clocks
      pin_hold = 1'b0;
      bench_driving = 1'b1;
      full_reset();
      wait_cycles(10);
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the wrapper session");
      set_descriptor(0, make_desc(40'h07_0000_0000, 4, 0, 0));
      set_descriptor(1, make_desc(40'h07_0100_0000, 24, 0, 3));
      ret_ready_mode = RET_READY_RANDOM;
      ret_ready_per_mille = 800;
      slave.in_order = 1'b0;
      slave.latency_high = 20;
      for (int n = 0; n < 200; n++) send(make_request(n % 2, 8'hFF, 32'(8 * (n % 50))));
      wait_drained("traffic after the wrapper session");
      check_lookup_counters("wrapper", 1'b1);
      tck_parked = 1'b0;
      expect_idcode("after the wrapper session");
      tap_ir(IR_WDR);
      expect_dr_length(1, "WBY after trst_n");
    endtask

    // ---------------------------------------------------------------------------
    // hazards: latency bounds, the review's pipeline cases and the error retry

    task latency_cases();
      logic [39:0]       base;
      int                latency;
      expected_half_warp entry;

      begin_case("R12 latency: first hit beat, later beats, fill beat");
      base = line_address(3, 40);
      for (int line = 0; line < 8; line++) begin
        for (int sector = 0; sector < 4; sector++) send(word_request(0, base + 40'(128 * line + 32 * sector)));
      end
      wait_drained("latency warm-up");
      ret_ready_mode = RET_READY_HIGH;

      // one hit with the pipeline empty
      send(word_request(0, base + 40'd32));
      wait_drained("hit latency");
      entry = board.finished;
      latency = int'(entry.first_visible - entry.accepted);
      $display("FIGURE hit_latency_cycles %0d", latency);
      if (latency > HIT_LATENCY) fail($sformatf("first hit beat after %0d cycles, limit %0d", latency, HIT_LATENCY));

      // a hit half-warp over eight lines: later beats one a cycle
      send(word_request(0, base + 40'd4, 8'hFF, 32));
      wait_drained("eight-line hit");
      entry = board.finished;
      latency = int'(entry.first_visible - entry.accepted);
      if (latency > HIT_LATENCY) fail($sformatf("first beat of an eight-line hit after %0d cycles", latency));
      if (entry.beats_seen != 8 || entry.last_beat - entry.first_beat != 7) begin
        fail($sformatf("eight-line hit returned %0d beats over %0d cycles", entry.beats_seen, entry.last_beat - entry.first_beat + 1));
      end

      // a fill that the queue head waits for
      slave.latency_low = 40;
      slave.latency_high = 40;
      send(word_request(0, line_address(5, 50) + 40'd64));
      wait_drained("fill latency");
      entry = board.finished;
      latency = int'(entry.first_visible - last_r_cycle);
      $display("FIGURE fill_latency_cycles %0d", latency);
      if (latency > FILL_LATENCY) fail($sformatf("fill beat at the return port %0d cycles after its R transfer, limit %0d", latency, FILL_LATENCY));
      slave.latency_low = 4;
      slave.latency_high = 12;
    endtask

    // R1: sequential streams of every stride from 4 to 128 bytes, one request a cycle,
    // missing into sets whose victims are fully valid; each sector must be read once
    task r1_strides();
      request_t requests [$];
      longint   reads_before;
      int       expected;
      int       stride_index;

      begin_case("R1 strides 4 to 128 into fully valid sets");
      set_descriptor(1, make_desc(40'h08_0000_0000, 4, 0, 0));
      for (int k = 0; k < 1024; k++) send(make_request(1, 8'hFF, 32'(8 * k)));
      wait_drained("R1 victims");

      stride_index = 0;
      for (int group = 0; group < 6; group++) begin
        requests.delete();
        for (int s = 2; s < 8 && stride_index < 32; s++) begin
          stride_index++;
          set_descriptor(s, make_desc(40'h08_1000_0000 + 40'(stride_index) * 40'h10_0000 + 40'(128 * (7 * stride_index % 64)), 4 * stride_index, 0, 0));
          for (int k = 0; k < 4; k++) requests.push_back(make_request(s, 8'hFF, 32'(8 * k)));
        end
        expected = distinct_sectors(requests);
        reads_before = slave.reads;
        foreach (requests[n]) send(requests[n]);
        wait_drained("R1 strides");
        if (slave.reads - reads_before != expected) begin
          fail($sformatf("R1 stride group %0d: %0d L2 reads for %0d sectors", group, slave.reads - reads_before, expected));
        end
      end
    endtask

    // R2: a hit waits at the return port while misses to its set allocate
    task r2_ret_ready_low();
      begin_case("R2 hit held at the return port while its set allocates");
      for (int tag = 20; tag < 24; tag++) send(word_request(0, line_address(tag, 21)));
      for (int set = 22; set < 30; set++) send(word_request(0, line_address(20, set)));
      wait_drained("R2 warm-up");
      ret_ready_mode = RET_READY_LOW;
      for (int set = 22; set < 30; set++) send(word_request(0, line_address(20, set)));
      send(word_request(0, line_address(20, 21)));
      send(word_request(0, line_address(21, 21) + 40'd96));
      for (int tag = 24; tag < 28; tag++) send(word_request(0, line_address(tag, 21) + 40'(32 * (tag % 4))));
      wait_cycles(400);
      ret_ready_mode = RET_READY_HIGH;
      wait_drained("R2");
    endtask

    // R2 in one set. The set's ways hold P to T in order and the busy set's ways 0 and 1
    // hold two lines of its own. A hit on P waits at the head while four misses take the
    // other ways; the fourth finds no way it may evict until the hit has left. The first
    // miss's fill lands while lookups of the busy set are compared, and must not change
    // the set's last-use numbers.
    task r2_one_set(int set, int busy_set);
      logic [39:0] busy_old;
      logic [39:0] busy_line;
      longint      released;
      longint      mark;
      transfer_t   fourth;
      busy_old = line_address(R2_TAG + 8, busy_set);
      busy_line = line_address(R2_TAG + 9, busy_set);
      send(word_request(0, busy_old));
      wait_drained("R2 in every set");
      take_return_credits();
      mark = cycle;
      send(word_request(0, line_address(R2_TAG, set)));
      send(word_request(0, line_address(R2_TAG + 4, set)));
      repeat (16) send(word_request(0, busy_line));
      for (int tag = R2_TAG + 5; tag < R2_TAG + 8; tag++) send(word_request(0, line_address(tag, set)));
      wait_cycles(40);
      released = cycle;
      ret_ready_mode = RET_READY_HIGH;
      wait_drained("R2 in every set");
      fourth = nth_ar(line_address(R2_TAG + 7, set), mark, 0);
      if (fourth.cycle >= 0 && fourth.cycle <= released) fail($sformatf("R2 in set %0d: the fourth miss took a way while the hit waited at the head", set));
    endtask

    task r2_every_set();
      begin_case("R2 in every set, with a fill during another set's lookups");
      slave.latency_low = 6;
      slave.latency_high = 6;
      ret_ready_mode = RET_READY_HIGH;

      // sets 0 to 62 against busy set 63, then set 63 against busy set 0
      for (int pass = 0; pass < 2; pass++) begin
        invalidate("R2 in every set");
        for (int set = 0; set < 64; set++) begin
          if ((set == 63) == (pass == 0)) begin
            for (int tag = R2_TAG + 8; tag < R2_TAG + 10; tag++) send(word_request(0, line_address(tag, set)));
          end else if (pass == 0 || set == 63) begin
            for (int tag = R2_TAG; tag < R2_TAG + 4; tag++) send(word_request(0, line_address(tag, set)));
          end
        end
        wait_drained("R2 in every set, warm-up");
        if (pass == 0) for (int set = 0; set < 63; set++) r2_one_set(set, 63);
        else r2_one_set(63, 0);
      end
      slave.latency_low = 4;
      slave.latency_high = 12;
    endtask

    // A probe's fill for sector 1 lands in the middle of a stream of hits on sector 1 of
    // another line, which reads the same bank pair every cycle. The fill may wait two
    // cycles and then goes first, so a lookup of the probed sector twenty cycles later,
    // still inside the stream, must hit.
    task fill_against_hits();
      logic [39:0] resident;
      logic [39:0] probed;
      transfer_t   probe_read;
      longint      hits;
      longint      misses;
      longint      prefetches;
      longint      parity;
      begin_case("fill against a stream of hits on its bank pair");
      resident = line_address(48, 60) + 40'd32;
      probed = line_address(49, 61) + 40'd32;
      slave.latency_low = 6;
      slave.latency_high = 6;
      slave.in_order = 1'b0;
      ret_ready_mode = RET_READY_HIGH;
      send(word_request(0, resident));
      set_descriptor(1, make_desc(probed - 40'd416, 16, 0, 0));
      wait_drained("fill against hits, warm-up");

      slave.delay_once[probed[39:5]] = 100;
      write_register(REG_CTRL, 32'h1);
      for (int k = 0; k < 3; k++) send(make_request(1, 8'hFF, 32'(8 * k)));
      wait_ar(probed, cycle, "fill against hits");
      probe_read = nth_ar(probed, 0, ar_count(probed, 0) - 1);
      write_register(REG_CTRL, 32'h0);
      wait_cycles(20);
      clear_counters();

      // the stream starts 40 cycles before the probe's fill and the probed lookup follows
      // 60 hits, so it reaches the tag compare about 20 cycles after the fill
      while (cycle < probe_read.cycle + 106 - 40) @(negedge clk);
      for (int n = 0; n < 60; n++) send(word_request(0, resident));
      send(word_request(0, probed));
      for (int n = 0; n < 10; n++) send(word_request(0, resident));
      wait_drained("fill against hits");
      read_counters(hits, misses, prefetches, parity);
      if (hits != 71 || misses != 0) fail($sformatf("fill against hits: HIT_COUNT %0d MISS_COUNT %0d, expected 71 and 0", hits, misses));
      if (ar_count(probed, 0) != 1) fail($sformatf("fill against hits: sector %h read %0d times", probed, ar_count(probed, 0)));
      slave.latency_low = 4;
      slave.latency_high = 12;
    endtask

    // R3: cold streams one request a cycle, then a second pass that must all hit
    task r3_cold_streams();
      request_t requests [$];
      longint   reads_before;
      longint   hits;
      longint   misses;
      longint   prefetches;
      longint   parity;

      begin_case("R3 cold streams, then a second pass that must hit");
      invalidate("R3");
      for (int s = 0; s < 4; s++) set_descriptor(2 + s, make_desc(40'h08_4000_0000 + 40'(s) * 40'h2000, 4, 0, 0));
      for (int k = 0; k < 64; k++) for (int s = 0; s < 4; s++) requests.push_back(make_request(2 + s, 8'hFF, 32'(8 * k)));
      clear_counters();
      reads_before = slave.reads;
      foreach (requests[n]) send(requests[n]);
      wait_drained("R3 first pass");
      read_counters(hits, misses, prefetches, parity);
      if (hits != 0 || misses != 256 || prefetches != 0) fail($sformatf("R3 first pass: HIT %0d MISS %0d PREFETCH %0d, expected 0, 256, 0", hits, misses, prefetches));
      if (slave.reads - reads_before != 256) fail($sformatf("R3 first pass: %0d L2 reads for 256 sectors", slave.reads - reads_before));

      clear_counters();
      reads_before = slave.reads;
      foreach (requests[n]) send(requests[n]);
      wait_drained("R3 second pass");
      read_counters(hits, misses, prefetches, parity);
      if (hits != 256 || misses != 0) fail($sformatf("R3 second pass: HIT %0d MISS %0d, expected 256 and 0", hits, misses));
      if (slave.reads != reads_before) fail($sformatf("R3 second pass: %0d L2 reads, expected none", slave.reads - reads_before));
    endtask

    // Lanes 0 to 3 in sector 0 of the line, lanes 4 to 7 in sector 1
    function request_t two_sector_request(logic [39:0] line, logic [7:0] mask = 8'hFF);
      request_t request;
      request = word_request(0, line, mask);
      for (int i = 4; i < 8; i++) request.index[32*i +: 32] = 32'(line >> 2) + 32'(4 + i);
      return request;
    endfunction

    // A lookup waiting on a sector that fails gets ret_error; the next access reads it again
    task error_retry();
      logic [39:0] line;
      begin_case("error retry");
      slave.latency_low = 100;
      slave.latency_high = 100;
      for (int variant = 0; variant < 2; variant++) begin
        line = line_address(9, 33 + variant);
        model.once_response[line[39:5]] = variant == 0 ? RESP_SLVERR : RESP_DECERR;
        send(two_sector_request(line));
        send(two_sector_request(line));
        wait_drained("error response");
        if (slave.sector_reads(line) != 1) fail($sformatf("failing sector %h read %0d times by two waiting lookups", line, slave.sector_reads(line)));
        send(two_sector_request(line));
        wait_drained("error retry");
        if (slave.sector_reads(line) != 2) fail($sformatf("failing sector %h was not read again by a later access", line));
      end
      check_error_register("error retry");
      clear_error_register();

      // a hit on the other sector is still owed when the failed sector is asked again
      slave.latency_low = 20;
      slave.latency_high = 20;
      line = line_address(9, 35);
      model.once_response[line[39:5]] = RESP_SLVERR;
      send(two_sector_request(line));
      wait_drained("error response");
      ret_ready_mode = RET_READY_LOW;
      send(two_sector_request(line, 8'hF0));
      send(two_sector_request(line, 8'h0F));
      wait_cycles(200);
      ret_ready_mode = RET_READY_HIGH;
      wait_drained("error retry behind a hit");
      if (slave.sector_reads(line) != 2) fail($sformatf("failing sector %h read %0d times, expected 2", line, slave.sector_reads(line)));
      check_error_register("error retry");
      clear_error_register();
      slave.latency_low = 4;
      slave.latency_high = 12;
    endtask

    // Last-use numbers are seven bits wide and the lookup window is at most 64. Four lines
    // take the ways of set 44 with consecutive numbers, then spacing lookups hit set 45, and
    // with ret_ready low 40 more hits of set 45 hold the window open while a miss comes into
    // set 44. No queued lookup uses set 44, so the miss must take a victim at once. With a
    // spacing of 100 the ways were used 141 to 144 lookups before the miss, so their numbers
    // wrap into the window. With 86, ways 0 and 1 wrap and ways 2 and 3 stay outside it.
    task last_use_wrap_case(int spacing);
      logic [39:0] filler;
      logic [39:0] newcomer;
      longint      mark;
      longint      released;
      transfer_t   read;
      string       what;
      what = $sformatf("last-use wrap, spacing %0d", spacing);
      begin_case({what, ": a miss into set 44 behind 40 queued hits"});
      filler = line_address(70, 45);
      newcomer = line_address(75 + spacing, 44);
      slave.latency_low = 6;
      slave.latency_high = 6;
      ret_ready_mode = RET_READY_HIGH;
      write_register(REG_CTRL, 32'h0);
      fresh_set(44);
      send(word_request(0, filler));
      wait_drained(what);

      // ways 0 to 3 with consecutive last-use numbers
      for (int way = 0; way < 4; way++) send(word_request(0, line_address(71 + way, 44)));
      wait_drained(what);
      for (int n = 0; n < spacing; n++) send(word_request(0, filler));
      wait_drained(what);

      // window held open, then the miss
      ret_ready_mode = RET_READY_LOW;
      for (int n = 0; n < 40; n++) send(word_request(0, filler));
      wait_cycles(60);
      mark = cycle;
      send(word_request(0, newcomer));
      for (int n = 0; n < 150 && ar_count(newcomer, mark) == 0; n++) @(negedge clk);
      released = cycle;
      ret_ready_mode = RET_READY_HIGH;
      wait_drained(what);

      read = nth_ar(newcomer, mark, 0);
      if (read.cycle < 0) begin
        fail($sformatf("%s: the miss into set 44 was never read", what));
      end else if (read.cycle > released) begin
        fail($sformatf("%s: the miss into set 44 found no victim while 40 hits of set 45 waited for ret_ready, and was read in cycle %0d, %0d cycles after it was sent and %0d after ret_ready rose",
                       what, read.cycle, read.cycle - mark, read.cycle - released));
      end else begin
        note($sformatf("%s: the miss into set 44 was read %0d cycles after it was sent", what, read.cycle - mark));
        if (read.cycle - mark > 30) fail($sformatf("%s: the miss into set 44 was read %0d cycles after it was sent", what, read.cycle - mark));
      end

      // the new line stays
      mark = cycle;
      send(word_request(0, newcomer));
      wait_drained(what);
      if (ar_count(newcomer, mark) != 0) fail($sformatf("%s: the new line missed again", what));
      slave.latency_low = 4;
      slave.latency_high = 12;
    endtask

    // ---------------------------------------------------------------------------
    // Counterexamples of the protocol models, on lines A to E of set 5 with stream 0

    // Back to back, Y merges in the cycle that X's read leaves the miss table, so Y also
    // comes one to three cycles later, on the other sectors
    task pending_merge_case();
      longint mark;
      begin_case("pending-merge: two lookups of one sector of A, 0 to 3 cycles apart");
      fresh_set(5);
      slave.latency_low = 10;
      slave.latency_high = 12;
      for (int sector = 0; sector < 4; sector++) begin
        mark = cycle;
        send(word_request(0, LINE_A + 40'(32 * sector)));
        send(word_request(0, LINE_A + 40'(32 * sector)), sector);
        wait_drained("pending-merge");
        if (ar_count(LINE_A + 40'(32 * sector), mark) != 1) begin
          fail($sformatf("pending-merge: %0d reads of sector %0d of A, expected 1", ar_count(LINE_A + 40'(32 * sector), mark), sector));
        end
      end
    endtask

    // X and Y on one line in consecutive cycles, then both again, which must hit
    task line_pair_twice(string what, logic [39:0] lines [$]);
      longint mark;
      longint hits;
      longint misses;
      longint prefetches;
      longint parity;
      mark = cycle;
      foreach (lines[n]) begin
        send(word_request(0, lines[n] + 40'd32));
        send(word_request(0, lines[n]));
      end
      wait_drained(what);
      foreach (lines[n]) expect_one_entry(what, lines[n] + 40'd32, lines[n], mark);

      clear_counters();
      mark = cycle;
      foreach (lines[n]) begin
        send(word_request(0, lines[n] + 40'd32));
        send(word_request(0, lines[n]));
      end
      wait_drained(what);
      read_counters(hits, misses, prefetches, parity);
      if (hits != 2 * lines.size() || misses != 0) fail($sformatf("%s: second pass HIT_COUNT %0d MISS_COUNT %0d, expected %0d and 0", what, hits, misses, 2 * lines.size()));
      foreach (lines[n]) begin
        if (ar_count(lines[n], mark) + ar_count(lines[n] + 40'd32, mark) != 0) fail($sformatf("%s: line %h read again in the second pass", what, lines[n]));
      end
    endtask

    task forwarding_case();
      begin_case("forwarding: sectors 1 and 0 of A in consecutive cycles on a cold set");
      fresh_set(5);
      line_pair_twice("forwarding", '{LINE_A});
    endtask

    // Each new line evicts a fully valid way, and the lookup behind it must not use the
    // victim's sector states
    task state_at_read_case();
      logic [39:0] line;
      begin_case("state-at-read: line pairs into a set of fully valid ways");
      fresh_set(5);
      slave.latency_low = 8;
      slave.latency_high = 12;
      for (int w = 0; w < 4; w++) begin
        line = line_address(spare_tag, 5);
        spare_tag++;
        for (int sector = 0; sector < 4; sector++) send(word_request(0, line + 40'(32 * sector)));
      end
      wait_drained("state-at-read warm-up");
      line_pair_twice("state-at-read", '{LINE_A, LINE_B, LINE_C, LINE_D});
    endtask

    // X's sector 1 of A fails and X waits at the head for a return credit. Y for the same
    // sector and the misses to B to E may not read it again or evict A until X has left.
    task retire_at_read_case();
      longint mark;
      longint released;
      transfer_t second;
      transfer_t evicting;
      logic [39:0] others [4];
      others = '{LINE_B, LINE_C, LINE_D, LINE_E};
      for (int order = 0; order < 2; order++) begin
        begin_case(order == 0 ? "retire-at-read: Y, then misses to B to E, while X waits for ret_ready"
                              : "retire-at-read: misses to B to E, then Y, while X waits for ret_ready");
        fresh_set(5);
        slave.latency_low = 6;
        slave.latency_high = 6;
        model.once_response[LINE_A[39:5] + 35'd1] = RESP_SLVERR;
        take_return_credits();
        mark = cycle;
        send(word_request(0, LINE_A + 40'd32));
        wait_answer(LINE_A + 40'd32, mark, "retire-at-read");
        wait_cycles(4);
        if (order == 0) send(word_request(0, LINE_A + 40'd32));
        foreach (others[n]) send(word_request(0, others[n]));
        if (order == 1) send(word_request(0, LINE_A + 40'd32));
        wait_cycles(40);
        released = cycle;
        ret_ready_mode = RET_READY_HIGH;
        wait_drained("retire-at-read");
        second = nth_ar(LINE_A + 40'd32, mark, 1);
        evicting = nth_ar(LINE_E, mark, 0);
        if (second.cycle < 0) fail("retire-at-read: Y did not read sector 1 of A again");
        else if (second.cycle <= released) fail($sformatf("retire-at-read: sector 1 of A read again in cycle %0d, while X still waited for ret_ready", second.cycle));
        if (ar_count(LINE_A + 40'd32, mark) != 2) fail($sformatf("retire-at-read: %0d reads of sector 1 of A, expected 2", ar_count(LINE_A + 40'd32, mark)));
        if (evicting.cycle >= 0 && evicting.cycle <= released) fail($sformatf("retire-at-read: E took a way in cycle %0d, while X still waited for ret_ready", evicting.cycle));
      end
    endtask

    task held_number_case();
      longint mark;
      longint released;
      transfer_t second;
      begin_case("held-number: Y held in compare while X waits with the failed sector");
      fresh_set(5);
      slave.latency_low = 6;
      slave.latency_high = 6;
      model.once_response[LINE_A[39:5] + 35'd1] = RESP_SLVERR;
      take_return_credits();
      mark = cycle;
      send(word_request(0, LINE_A + 40'd32));
      wait_answer(LINE_A + 40'd32, mark, "held-number");
      wait_cycles(4);
      send(word_request(0, LINE_A + 40'd32));
      wait_cycles(30);
      released = cycle;
      ret_ready_mode = RET_READY_HIGH;
      wait_drained("held-number");
      second = nth_ar(LINE_A + 40'd32, mark, 1);
      if (ar_count(LINE_A + 40'd32, mark) != 2) fail($sformatf("held-number: %0d reads of sector 1 of A, expected 2", ar_count(LINE_A + 40'd32, mark)));
      else if (second.cycle <= released) fail($sformatf("held-number: sector 1 of A read again in cycle %0d, before X left", second.cycle));
    endtask

    // X needs both sectors; sector 1 fails at once and sector 0 comes 40 cycles later
    task error_retry_case();
      longint mark;
      longint sector0_back;
      transfer_t second;
      begin_case("error-retry: Y on the failed sector while X still waits for the other");
      fresh_set(5);
      slave.latency_low = 4;
      slave.latency_high = 4;
      model.once_response[LINE_A[39:5] + 35'd1] = RESP_SLVERR;
      slave.delay_once[LINE_A[39:5]] = 40;
      mark = cycle;
      send(two_sector_request(LINE_A));
      wait_answer(LINE_A + 40'd32, mark, "error-retry");
      wait_cycles(3);
      if (r_count(LINE_A, mark) != 0) fail("error-retry: sector 0 of A came back before Y was sent");
      send(word_request(0, LINE_A + 40'd32));
      wait_drained("error-retry");
      sector0_back = last_r_of(LINE_A, mark);
      second = nth_ar(LINE_A + 40'd32, mark, 1);
      if (ar_count(LINE_A + 40'd32, mark) != 2) fail($sformatf("error-retry: %0d reads of sector 1 of A, expected 2", ar_count(LINE_A + 40'd32, mark)));
      else if (second.cycle <= sector0_back) fail($sformatf("error-retry: sector 1 of A read again in cycle %0d, before X's sector 0 came back in cycle %0d", second.cycle, sector0_back));
    endtask

    // Stream 1 steps one line a half-warp from 0x2100, so its probe is line A
    task victim_pending_case();
      longint mark;
      longint sent;
      longint filled;
      transfer_t evicting;
      logic [39:0] others [4];
      others = '{LINE_B, LINE_C, LINE_D, LINE_E};
      begin_case("victim-pending: misses to B to E while a probe of A has its reads at L2");
      fresh_set(5);
      slave.latency_low = 4;
      slave.latency_high = 8;
      set_descriptor(1, make_desc(LINE_A - 40'd384, 16, 0, 0));
      for (int sector = 0; sector < 4; sector++) slave.delay_once[LINE_A[39:5] + 35'(sector)] = 200;
      write_register(REG_CTRL, 32'h1);
      mark = cycle;
      for (int k = 0; k < 3; k++) send(make_request(1, 8'hFF, 32'(8 * k)));
      for (int sector = 0; sector < 4; sector++) wait_ar(LINE_A + 40'(32 * sector), mark, "victim-pending probe");
      write_register(REG_CTRL, 32'h0);
      take_return_credits();
      sent = cycle;
      foreach (others[n]) send(word_request(0, others[n]));
      for (int sector = 0; sector < 4; sector++) wait_answer(LINE_A + 40'(32 * sector), mark, "victim-pending probe", 600);
      wait_cycles(30);
      ret_ready_mode = RET_READY_HIGH;
      wait_drained("victim-pending");
      filled = -1;
      for (int sector = 0; sector < 4; sector++) begin
        if (last_r_of(LINE_A + 40'(32 * sector), mark) > filled) filled = last_r_of(LINE_A + 40'(32 * sector), mark);
        if (ar_count(LINE_A + 40'(32 * sector), mark) != 1) fail($sformatf("victim-pending: sector %0d of A read %0d times", sector, ar_count(LINE_A + 40'(32 * sector), mark)));
      end
      if (filled <= sent + 20) fail("victim-pending: the probe's reads came back before the misses had arrived, so the case did not run");
      evicting = nth_ar(LINE_E, mark, 0);
      if (evicting.cycle < 0) fail("victim-pending: E was never read");
      else if (evicting.cycle <= filled) fail($sformatf("victim-pending: E took a way in cycle %0d, while A's probe reads were at L2 until cycle %0d", evicting.cycle, filled));
    endtask

    // Protocol models, decision 10: +flip_macro=9 breaks way 1, where A waits for its read,
    // and the next lookup of A takes a second way with a read of its own
    task parity_second_way_case();
      real flip_ns;
      longint mark;
      longint hits;
      longint misses;
      longint prefetches;
      longint parity;
      transfer_t first;
      transfer_t second;
      begin_case("parity: A's way loses parity while its read is at L2");
      if (!$value$plusargs("flip_time_ns=%f", flip_ns)) begin
        fail("the hazards run needs +flip_macro=9 +flip_time_ns=T for its parity case");
        return;
      end
      slave.latency_low = 4;
      slave.latency_high = 8;
      slave.in_order = 1'b0;
      ret_ready_mode = RET_READY_HIGH;
      fresh_set(5);
      clear_counters();
      if ($realtime > flip_ns - 600.0) begin
        fail($sformatf("the hazards cases ran past %0.0f ns, too close to the flip", flip_ns - 600.0));
        return;
      end
      wait_until_ns(flip_ns - 500.0);
      mark = cycle;
      send(word_request(0, LINE_B));
      wait_drained("parity case, B");
      slave.delay_once[LINE_A[39:5]] = 800;
      send(word_request(0, LINE_A));
      wait_ar(LINE_A, mark, "parity case");
      wait_until_ns(flip_ns + 20.0);
      if (r_count(LINE_A, mark) != 0) fail("parity case: the read of A came back before the flip");
      slave.second_read_allowed = 1'b1;
      send(word_request(0, LINE_A));
      wait_drained("parity case");
      slave.second_read_allowed = 1'b0;
      first = nth_ar(LINE_A, mark, 0);
      second = nth_ar(LINE_A, mark, 1);
      if (ar_count(LINE_A, mark) != 2) fail($sformatf("parity case: %0d reads of sector 0 of A, expected 2", ar_count(LINE_A, mark)));
      else if (first.id[7:2] == second.id[7:2]) fail($sformatf("parity case: both reads of A from miss entry %0d", first.id[7:2]));
      read_counters(hits, misses, prefetches, parity);
      if (parity != 1) fail($sformatf("parity case: PARITY_COUNT %0d, expected 1", parity));
      check_error_register("parity case", 1'b1);
      clear_error_register();
    endtask

    task test_hazards();
      start_bench(60000.0);
      slave.latency_low = 4;
      slave.latency_high = 12;
      slave.in_order = 1'b0;
      set_descriptor(0, make_desc(40'd0, 4, 0, 0));

      forwarding_case();
      pending_merge_case();
      state_at_read_case();
      retire_at_read_case();
      held_number_case();
      error_retry_case();
      victim_pending_case();
      slave.latency_low = 4;
      slave.latency_high = 12;

      latency_cases();
      r1_strides();
      r2_ret_ready_low();
      r2_every_set();
      fill_against_hits();
      r3_cold_streams();
      error_retry();
      last_use_wrap_case(20);
      last_use_wrap_case(86);
      last_use_wrap_case(100);

      // R5: random back-pressure on every port
      begin_case("R5 random back-pressure");
      random_slave_knobs();
      for (int s = 2; s < 6; s++) stream_cursor[s] = 32'(random.below(512));
      for (int n = 0; n < 300; n++) send(random_request(2 + random.below(4)), random.chance(300) ? 1 : 0);
      wait_drained("R5");

      check_lookup_counters("hazards", 1'b1);
      check_error_register("hazards");
      expect_idle_status("hazards");
      parity_second_way_case();
    endtask

    // ---------------------------------------------------------------------------
    // last_use_wrap: a miss into a set whose last-use numbers have wrapped into the window

    task test_last_use_wrap();
      start_bench(20000.0);
      slave.latency_low = 4;
      slave.latency_high = 12;
      slave.in_order = 1'b0;
      set_descriptor(0, make_desc(40'd0, 4, 0, 0));
      last_use_wrap_case(20);
      last_use_wrap_case(86);
      last_use_wrap_case(100);
      check_lookup_counters("last-use wrap", 1'b1);
      check_error_register("last-use wrap");
      expect_idle_status("last-use wrap");
    endtask

    // ---------------------------------------------------------------------------
    // parity: +flip_macro=9 +flip_time_ns=T breaks the parity of every word of tag way 1

    task test_parity();
      real         flip_ns;
      logic [39:0] line;
      int          reads_before [logic [39:0]];
      int          refetched;
      longint      hits;
      longint      misses;
      longint      prefetches;
      longint      parity;

      if (!$value$plusargs("flip_time_ns=%f", flip_ns)) begin
        fail("the parity run needs +flip_time_ns=T");
        return;
      end
      start_bench(flip_ns + 30000.0);
      slave.latency_low = 4;
      slave.latency_high = 12;
      set_descriptor(0, make_desc(40'd0, 4, 0, 0));

      // four lines in each of eight sets, so that one of them sits in way 1; tags are even
      for (int set = 40; set < 48; set++) for (int tag = 64; tag < 72; tag += 2) send(word_request(0, line_address(tag, set)));
      wait_drained("parity warm-up");
      read_counters(hits, misses, prefetches, parity);
      if (parity != 0) fail($sformatf("PARITY_COUNT %0d before the flip", parity));
      check_error_register("before the flip");
      if ($realtime > flip_ns - 400.0) begin
        fail($sformatf("the warm-up ran past %0.0f ns, too close to the flip", flip_ns - 400.0));
        return;
      end

      // lookups queued ahead of the flip still complete
      begin_case("parity: lookups queued before the flip");
      wait_until_ns(flip_ns - 300.0);
      ret_ready_mode = RET_READY_LOW;
      for (int set = 40; set < 48; set++) for (int tag = 64; tag < 72; tag += 2) send(word_request(0, line_address(tag, set) + 40'd4));
      wait_until_ns(flip_ns + 20.0);
      if (req_queue.size() != 0 || req_valid) fail("the half-warps before the flip were not all taken");
      ret_ready_mode = RET_READY_HIGH;
      wait_drained("lookups queued before the flip");

      // the way-1 line of each set must miss; the odd-tag aliases must never hit
      begin_case("parity: lookups after the flip");
      for (int set = 40; set < 48; set++) begin
        for (int tag = 64; tag < 72; tag++) begin
          line = line_address(tag, set);
          reads_before[line] = slave.sector_reads(line);
          send(word_request(0, line + 40'd8));
        end
      end
      wait_drained("lookups after the flip");
      for (int set = 40; set < 48; set++) begin
        refetched = 0;
        for (int tag = 64; tag < 72; tag++) begin
          line = line_address(tag, set);
          if (tag % 2 == 1 && slave.sector_reads(line) == reads_before[line]) fail($sformatf("alias line %h hit a way with bad parity", line));
          if (tag % 2 == 0 && slave.sector_reads(line) != reads_before[line]) refetched++;
        end
        if (refetched == 0) fail($sformatf("set %0d: no line was read again after its way lost parity", set));
      end
      read_counters(hits, misses, prefetches, parity);
      if (parity < 8) fail($sformatf("PARITY_COUNT %0d after the flip, expected at least 8", parity));
      if (hits + misses != board.lines) fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, expected %0d", hits, misses, board.lines));
      check_error_register("after the flip", 1'b1);
      clear_error_register();
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Run

  function automatic longint name_hash(string text);
    longint value;
    value = 64'd1469598103934665603;
    for (int i = 0; i < text.len(); i++) value = (value ^ longint'(text[i])) * 64'd1099511628211;
    return value;
  endfunction

  bench_tests tests;

  // Every reset starts high and falls in the first cycle, so that asynchronous clears see an edge
  initial begin
    rst_n = 1'b1;
    rst_n_level = 1'b0;
    pin_hold = 1'b0;
    pin_hold_value = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    req_valid = 1'b0;
    req_stream = 3'd0;
    req_lane_mask = 8'd0;
    req_index = 256'd0;
    ret_ready = 1'b0;
    l2_arready = 1'b0;
    l2_rvalid = 1'b0;
    l2_rdata = 256'd0;
    l2_rid = 8'd0;
    l2_rresp = 2'd0;
    l2_rlast = 1'b0;
    apb_override = 1'b0;
    apb_override_value = 47'd0;

    failures = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_failures=%d", max_failures)) max_failures = 1;

    random = new(seed ^ name_hash(test_name));
    model = new;
    model.salt = mix(64'(seed) + 64'(name_hash(test_name)));
    slave = new(model, random);
    board = new;

    generation_count = 0;
    clear_descriptors();
    staging = '0;
    foreach (stream_cursor[s]) stream_cursor[s] = 32'd0;
    bench_driving = 1'b1;
    wrapper_dirty = 1'b0;
    junk_inputs = 1'b1;
    apb_timing_check = 1'b1;
    ret_ready_mode = RET_READY_HIGH;
    ret_ready_per_mille = 1000;
    flushed = 1'b0;
    req_taken = 1'b0;
    prev_outputs_valid = 1'b0;
    ret_beat_count = 0;
    ret_byte_count = 0;
    r_beat_count = 0;
    last_r_cycle = 0;
    req_ready_high_cycles = 0;
    req_accept_count = 0;

    $display("test %s, seed %0d", test_name, seed);
    tests = new;
    case (test_name)
      "workload": tests.test_workload();
      "random": tests.test_random();
      "strides": tests.test_strides();
      "commit": tests.test_commit();
      "resets": tests.test_resets();
      "mbist": tests.test_mbist();
      "mbist_fail": tests.test_mbist_fail();
      "wrapper": tests.test_wrapper();
      "hazards": tests.test_hazards();
      "parity": tests.test_parity();
      "last_use_wrap": tests.test_last_use_wrap();
      default: fail($sformatf("no test called %s", test_name));
    endcase
    tests.finish_run();
  end

endmodule
