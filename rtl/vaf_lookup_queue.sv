// Lookup queue. Resolved lookups enter in order a 64-entry FIFO on the two
// queue macros, and the head issues its bank read and beat once its sectors
// are ready and a return credit is there. A hit issues straight from the macro
// output, while other entries wait in a two-entry hold register for the sector
// states or the fill being written.
module vaf_lookup_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        enq_valid,
  input  logic [6:0]  enq_seq,
  input  logic        enq_ready,
  input  logic [5:0]  enq_set,
  input  logic [1:0]  enq_way,
  input  logic [3:0]  enq_need,
  input  logic [75:0] enq_beat,
  output logic [6:0]  retire_seq,
  output logic [5:0]  head_set,
  output logic [1:0]  head_way,
  input  logic [7:0]  head_state,

  input  logic        fill_valid,
  input  logic        fill_force,
  input  logic [5:0]  fill_set,
  input  logic [1:0]  fill_way,
  input  logic [1:0]  fill_sector,
  input  logic        fill_error,
  output logic [3:0]  read_sectors,

  input  logic        ret_credit,

  output logic [7:0]  bk_rd_en,
  output logic [7:0]  bk_rd_addr,
  output logic        bt_valid,
  output logic        bt_last,
  output logic [7:0]  bt_lane_mask,
  output logic [7:0]  bt_err_mask,
  output logic [39:0] bt_word,
  output logic [15:0] bt_byte,
  output logic [2:0]  bt_format,
  output logic        bt_byp_valid,
  output logic [1:0]  bt_byp_sector,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] VALID = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  // entry layout: {ready, set, way, need, beat}
  localparam int ENTRY_BITS = 89;

  logic [127:0] write_word;
  // bits above the entry are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        read_enable;
  logic        output_valid;
  logic [1:0]  hold_count;
  logic [87:0] hold_first;
  logic [87:0] hold_second;
  logic [ENTRY_BITS-1:0] output_entry;
  logic [87:0] head;
  logic        from_hold;
  logic        second_clk;

  logic [3:0]  held_resolved;
  logic [3:0]  held_read;
  logic [3:0]  held_error;
  logic [3:0]  held_bypass;
  logic [3:0]  candidate_read;
  logic [3:0]  sector_error;
  logic        go;
  logic        issue;

  logic [75:0] head_beat;
  logic [3:0]  head_need;
  logic [7:0]  head_lanes;
  logic [7:0]  head_errors;

  // queue macros
  assign write_word = {{(128 - ENTRY_BITS){1'b0}}, enq_ready, enq_set, enq_way, enq_need, enq_beat};

  for (genvar h = 0; h < 2; h++) begin : g_half
    vaf_queue_ram u_queue_ram (
      .clk         (clk),
      .wen         (enq_valid),
      .waddr       (enq_seq[5:0]),
      .wdata       (write_word[64*h +: 64]),
      .ren         (read_enable),
      .raddr       (read_pointer[5:0]),
      .rdata       (read_word[64*h +: 64]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[h])
    );
  end

  // read ahead
  // A read is started while at most one entry sits in the macro output and
  // the hold register, so a stalled head never loses the macro's output.
  assign read_enable = (read_pointer != write_pointer) && ((hold_count == 2'd0) || ((hold_count == 2'd1) && !output_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      output_valid <= 1'b0;
    end else begin
      if (enq_valid) begin
        write_pointer <= enq_seq + 7'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end
      output_valid <= read_enable;
    end
  end

  // head
  assign output_entry = read_word[ENTRY_BITS-1:0];
  assign from_hold = (hold_count != 2'd0);
  assign head = from_hold ? hold_first : output_entry[87:0];
  assign head_beat = head[75:0];
  assign head_need = head[79:76];
  assign head_way = hold_first[81:80];
  assign head_set = hold_first[87:82];

  // sector check of the held head
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] state;
      logic       fill_here;
      state = head_state[2*s +: 2];
      fill_here = fill_valid && (fill_set == head_set) && (fill_way == head_way) && (fill_sector == 2'(s));
      held_resolved[s] = !head_need[s] || (state == VALID) || (state == ERROR) || ((state == PENDING) && fill_here);
      held_read[s] = head_need[s] && (state == VALID);
      held_error[s] = head_need[s] && ((state == ERROR) || ((state == PENDING) && fill_here && fill_error));
      held_bypass[s] = head_need[s] && (state == PENDING) && fill_here && !fill_error;
    end
  end

  // issue
  // A fill that has waited two cycles owns its two banks, so the head holds
  // back when it would read either of them.
  assign go = from_hold ? (&held_resolved) : (output_valid && output_entry[88]);
  assign candidate_read = from_hold ? held_read : head_need;
  assign issue = go && ret_credit && !(fill_force && candidate_read[fill_sector]);
  assign read_sectors = issue ? candidate_read : 4'h0;
  assign sector_error = from_hold ? held_error : 4'h0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bk_rd_en[2*s] = read_sectors[s];
      bk_rd_en[2*s+1] = read_sectors[s];
    end
  end

  assign bk_rd_addr = {head[87:82], head[81:80]};

  // beat
  assign head_lanes = head_beat[7:0];
  assign head_errors = head_beat[15:8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bt_err_mask[i] = head_errors[i] || (head_lanes[i] && sector_error[head_beat[16+5*i+3 +: 2]]);
    end
  end

  assign bt_valid = issue;
  assign bt_lane_mask = head_lanes | head_errors;
  assign bt_word = head_beat[55:16];
  assign bt_byte = head_beat[71:56];
  assign bt_format = head_beat[74:72];
  assign bt_last = head_beat[75];
  assign bt_byp_valid = issue && (|held_bypass) && from_hold;
  assign bt_byp_sector = fill_sector;

  // hold register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else begin
      case (hold_count)
        2'd0: begin
          if (output_valid && !issue) begin
            hold_count <= 2'd1;
          end
        end
        2'd1: begin
          if (issue && !output_valid) begin
            hold_count <= 2'd0;
          end else if (!issue && output_valid) begin
            hold_count <= 2'd2;
          end
        end
        default: begin
          if (issue) begin
            hold_count <= 2'd1;
          end
        end
      endcase
    end
  end

  // The first entry stays on the free clock, because it launches the head's sector
  // check, the longest path of the block.
  always_ff @(posedge clk) begin
    if (output_valid && ((hold_count == 2'd0) || ((hold_count == 2'd1) && issue))) begin
      hold_first <= output_entry[87:0];
    end else if ((hold_count == 2'd2) && issue) begin
      hold_first <= hold_second;
    end
  end

  vaf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (output_valid && (hold_count == 2'd1)),
    .test_enable (test_enable),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    hold_second <= output_entry[87:0];
  end

  // retire pointer
  // It moves at the bank read, not at the queue read, and bounds the eviction
  // window of the tag pipe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seq <= 7'd0;
    end else if (issue) begin
      retire_seq <= retire_seq + 7'd1;
    end
  end

endmodule
