diff -ruN a/model/vaf_model.sv b/model/vaf_model.sv
--- a/model/vaf_model.sv	2026-12-21 21:59:47.492125582 +0000
+++ b/model/vaf_model.sv	2026-12-21 22:08:23.247285475 +0000
@@ -8,6 +8,7 @@
     logic [11:0] offset;
     logic [2:0]  format;
     logic        enable;
+    logic        prefetch_off;
   } descriptor_t;
 
   typedef struct packed {
diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-21 21:59:47.491645451 +0000
+++ b/tb/vaf_tb.sv	2026-12-21 22:10:40.573938503 +0000
@@ -25,7 +25,7 @@
   localparam logic [11:0] REG_COMMIT = 12'h050;
   localparam logic [11:0] REG_DESC = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5641_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5641_0101;
   localparam logic [31:0] IDCODE_VALUE = 32'h1564_1001;
 
   // TAP instructions and WIR codes
@@ -364,6 +364,20 @@
 
   queued_t req_queue [$];
 
+  // First acceptance of a half-warp that needs each sector, kept while a case asks for it
+  bit     demand_logging;
+  longint first_demand [logic [34:0]];
+
+  function automatic void log_demand(request_t request, descriptor_t desc, longint accepted);
+    logic [39:0] addr;
+    for (int i = 0; i < 8; i++) begin
+      if (!request.lane_mask[i]) continue;
+      addr = lane_address(desc, request.index[32*i +: 32]);
+      if (!desc.enable || misaligned(addr, desc.format)) continue;
+      if (!first_demand.exists(addr[39:5])) first_demand[addr[39:5]] = accepted;
+    end
+  endfunction
+
   bit     bench_driving;
   bit     wrapper_dirty;
   bit     junk_inputs;
@@ -538,6 +552,7 @@
       entry = board.push(request, cycle + 1);
       board.add_option(entry, model, desc_now[stream], generation_now[stream]);
       if (commit_pending[stream]) board.add_option(entry, model, commit_desc[stream], commit_generation[stream]);
+      if (demand_logging) log_demand(request, desc_now[stream], cycle + 1);
       req_accept_count++;
     end
 
@@ -635,6 +650,7 @@
 
   bit apb_timing_check;
   localparam logic [31:0] DESC_MASK [4] = '{32'hFFFF_FFFF, 32'h0000_00FF, 32'h0FFF_0FFF, 32'h0000_0107};
+  localparam logic [31:0] DESC_FULL_MASK [4] = '{32'hFFFF_FFFF, 32'h0000_00FF, 32'h0FFF_0FFF, 32'h0000_0307};
   logic [31:0] stream_cursor [8];
   localparam int STRIDE_CHOICES [16] = '{1, 2, 3, 4, 4, 6, 8, 8, 12, 16, 16, 24, 32, 64, 128, 0};
   localparam int STRIDES_ALIGNED [8] = '{4, 8, 12, 16, 20, 24, 28, 32};
@@ -757,13 +773,15 @@
     // ---------------------------------------------------------------------------
     // Descriptors
 
-    function descriptor_t make_desc(logic [39:0] base, int stride, int offset, int format, bit enable = 1'b1);
+    function descriptor_t make_desc(logic [39:0] base, int stride, int offset, int format, bit enable = 1'b1,
+                                    bit prefetch_off = 1'b0);
       descriptor_t desc;
       desc.base = base;
       desc.stride = 12'(stride);
       desc.offset = 12'(offset);
       desc.format = 3'(format);
       desc.enable = enable;
+      desc.prefetch_off = prefetch_off;
       return desc;
     endfunction
 
@@ -772,7 +790,7 @@
         0: return desc.base[31:0];
         1: return {24'd0, desc.base[39:32]};
         2: return {4'd0, desc.offset, 4'd0, desc.stride};
-        default: return {23'd0, desc.enable, 5'd0, desc.format};
+        default: return {22'd0, desc.prefetch_off, desc.enable, 5'd0, desc.format};
       endcase
     endfunction
 
@@ -1209,6 +1227,7 @@
       desc.offset = random.chance(750) ? 12'd0 : 12'(random.below(4096));
       desc.format = 3'(random.below(6));
       desc.enable = random.chance(920);
+      desc.prefetch_off = 1'b0;
       return desc;
     endfunction
 
@@ -1961,6 +1980,14 @@
       check_lookup_counters("commit");
       check_error_register("commit");
       expect_idle_status("commit");
+
+      prefetch_off_registers();
+      prefetch_off_beside_on();
+      prefetch_off_commit_cases();
+      commit_held_case();
+      commit_after_idle_case();
+      check_error_register("prefetch-off");
+      expect_idle_status("prefetch-off");
     endtask
 
     // ---------------------------------------------------------------------------
@@ -2225,6 +2252,8 @@
       check_lookup_counters("trst_n");
       check_error_register("resets");
       expect_idle_status("resets");
+
+      prefetch_off_core_reset();
     endtask
 
     // ---------------------------------------------------------------------------
@@ -2411,6 +2440,8 @@
 
       check_lookup_counters("mbist");
       check_error_register("mbist");
+
+      prefetch_off_maintenance();
     endtask
 
     // mbist_fail: +stuck_macro=N must set exactly fail flag N
@@ -3428,6 +3459,560 @@
       clear_error_register();
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Per-stream prefetch off (release 1.2)
+
+    // Lanes 0 to 7 of the half-warp read line k of a stride-16 stream
+    function request_t line_request(int stream, int line);
+      return make_request(stream, 8'hFF, 32'(8 * line));
+    endfunction
+
+    // Line numbers of a stride-16 stream, from its base, whose first read since a cycle came
+    // before any accepted half-warp needed the sector
+    function logic [255:0] early_line_mask(logic [39:0] base, longint since);
+      logic [255:0] early;
+      logic [39:0]  addr;
+      logic [39:0]  offset;
+      early = '0;
+      foreach (slave.ar_log[i]) begin
+        addr = slave.ar_log[i].addr;
+        offset = addr - base;
+        if (slave.ar_log[i].cycle < since || addr < base || offset >= 40'(256 * 128)) continue;
+        if (!first_demand.exists(addr[39:5]) || first_demand[addr[39:5]] > slave.ar_log[i].cycle) early[offset[14:7]] = 1'b1;
+      end
+      return early;
+    endfunction
+
+    function int early_lines(logic [39:0] base, longint since);
+      return $countones(early_line_mask(base, since));
+    endfunction
+
+    task quiet_slave();
+      ret_ready_mode = RET_READY_HIGH;
+      slave.in_order = 1'b1;
+      slave.latency_low = 6;
+      slave.latency_high = 6;
+      slave.arready_per_mille = 1000;
+      slave.gap_per_mille = 0;
+    endtask
+
+    task expect_descriptor_full(int stream, descriptor_t desc, string what);
+      for (int w = 0; w < 4; w++) begin
+        expect_register(REG_DESC + 12'(16 * stream + 4 * w), desc_word(desc, w), DESC_FULL_MASK[w], $sformatf("%s: DESC[%0d] word %0d", what, stream, w));
+      end
+    endtask
+
+    // Half-warps of two streams one at a time, each drained before the next, so that a read
+    // ahead of the half-warps can only come from a probe. The stream with the bit set must
+    // have none, the other at least one.
+    task check_off_beside_on(string what, int off_stream, int on_stream, int first_line, int count, output int early_on);
+      longint mark;
+      int     early_off;
+      quiet_slave();
+      first_demand.delete();
+      demand_logging = 1'b1;
+      mark = cycle;
+      for (int k = first_line; k < first_line + count; k++) begin
+        send(line_request(off_stream, k));
+        wait_drained(what);
+        send(line_request(on_stream, k));
+        wait_drained(what);
+      end
+      demand_logging = 1'b0;
+      early_off = early_lines(desc_now[off_stream].base, mark);
+      early_on = early_lines(desc_now[on_stream].base, mark);
+      note($sformatf("%s: %0d lines of stream %0d and %0d of stream %0d read ahead", what, early_off, off_stream, early_on, on_stream));
+      if (early_off != 0) fail($sformatf("%s: stream %0d has prefetch off, but %0d of its lines were read before a half-warp asked for them", what, off_stream, early_off));
+      if (early_on == 0) fail($sformatf("%s: stream %0d has prefetch on, but none of its lines was read ahead, so the case shows nothing", what, on_stream));
+    endtask
+
+    // Reset value, staging read-back, a refused write, and read-back of every stream's bit
+    task prefetch_off_registers();
+      descriptor_t pattern;
+      descriptor_t descs [8];
+      logic [7:0]  off;
+
+      begin_case("prefetch-off: bit 9 after rst_n, in STAGE_FORMAT and in every DESC[s]");
+      core_reset();
+      wait_cycles(10);
+      for (int s = 0; s < 8; s++) expect_descriptor_full(s, '0, "after rst_n");
+
+      pattern = make_desc(40'h07_0000_0000, 16, 0, 5, 1'b1, 1'b1);
+      stage(pattern);
+      expect_register(REG_STAGE_FORMAT, desc_word(pattern, 3), DESC_FULL_MASK[3], "STAGE_FORMAT with bit 9 set");
+      pattern.prefetch_off = 1'b0;
+      stage(pattern);
+      expect_register(REG_STAGE_FORMAT, desc_word(pattern, 3), DESC_FULL_MASK[3], "STAGE_FORMAT with bit 9 clear");
+      write_register(REG_STAGE_FORMAT, 32'h0000_0200);
+      expect_register(REG_STAGE_FORMAT, 32'h0000_0200, DESC_FULL_MASK[3], "STAGE_FORMAT with bit 9 alone");
+
+      // a reserved format is refused whole, bit 9 with it
+      expect_slverr(1'b1, REG_STAGE_FORMAT, 32'h0000_0006);
+      expect_register(REG_STAGE_FORMAT, 32'h0000_0200, DESC_FULL_MASK[3], "STAGE_FORMAT after a refused write");
+      write_register(REG_STAGE_FORMAT, 32'h0000_0101);
+      expect_slverr(1'b1, REG_STAGE_FORMAT, 32'h0000_0307);
+      expect_register(REG_STAGE_FORMAT, 32'h0000_0101, DESC_FULL_MASK[3], "STAGE_FORMAT after a refused write");
+
+      // every stream holds its own bit; the second turn inverts them
+      for (int turn = 0; turn < 2; turn++) begin
+        off = turn == 0 ? 8'hA5 : 8'h5A;
+        for (int s = 0; s < 8; s++) begin
+          descs[s] = make_desc(40'h07_0100_0000 + 40'(s) * 40'h1000, 4 * (s + 1), 8 * s, s % 6, s != 3 + turn, off[s]);
+          set_descriptor(s, descs[s]);
+        end
+        for (int s = 0; s < 8; s++) expect_descriptor_full(s, descs[s], $sformatf("bits %02h", off));
+      end
+    endtask
+
+    task prefetch_off_beside_on();
+      logic [7:0]  off;
+      longint      mark;
+      longint      hits;
+      longint      misses;
+      longint      prefetches;
+      longint      parity;
+      int          early;
+      int          early_on;
+      int          early_total;
+
+      begin_case("prefetch-off: stream 2 off beside stream 5 on, one line a half-warp");
+      quiet_slave();
+      set_descriptor(2, make_desc(40'h07_2000_0000, 16, 0, 0, 1'b1, 1'b1));
+      set_descriptor(5, make_desc(40'h07_2010_0000, 16, 0, 0));
+      write_register(REG_CTRL, 32'h1);
+      clear_counters();
+      check_off_beside_on("prefetch-off beside on", 2, 5, 0, 12, early_on);
+      read_counters(hits, misses, prefetches, parity);
+      if (prefetches != early_on) fail($sformatf("prefetch-off beside on: PREFETCH_COUNT %0d, expected the %0d probes of stream 5", prefetches, early_on));
+      check_lookup_counters("prefetch-off beside on");
+
+      // all eight streams back to back, every other one off
+      for (int turn = 0; turn < 2; turn++) begin
+        off = turn == 0 ? 8'h55 : 8'hAA;
+        begin_case($sformatf("prefetch-off: eight streams back to back, bits %02h", off));
+        for (int s = 0; s < 8; s++) begin
+          set_descriptor(s, make_desc(40'h07_3000_0000 + 40'(turn) * 40'h10_0000 + 40'(s) * 40'h1_0800, 16, 0, 0, 1'b1, off[s]));
+        end
+        wait_drained("eight streams");
+        clear_counters();
+        first_demand.delete();
+        demand_logging = 1'b1;
+        mark = cycle;
+        for (int k = 0; k < 16; k++) for (int s = 0; s < 8; s++) send(line_request(s, k));
+        wait_drained("eight streams");
+        demand_logging = 1'b0;
+        early_total = 0;
+        for (int s = 0; s < 8; s++) begin
+          early = early_lines(desc_now[s].base, mark);
+          if (off[s] && early != 0) fail($sformatf("eight streams, bits %02h: stream %0d has prefetch off, but %0d of its lines were read ahead", off, s, early));
+          if (!off[s]) early_total += early;
+        end
+        // the probe register is shared, so a stream with the bit clear may lose every probe to the others
+        note($sformatf("eight streams, bits %02h: %0d lines of the other streams read ahead", off, early_total));
+        if (early_total == 0) fail($sformatf("eight streams, bits %02h: no line of a stream with prefetch on was read ahead", off));
+        read_counters(hits, misses, prefetches, parity);
+        if (prefetches < early_total) fail($sformatf("eight streams, bits %02h: PREFETCH_COUNT %0d, below the %0d lines read ahead", off, prefetches, early_total));
+        check_lookup_counters("eight streams");
+      end
+      write_register(REG_CTRL, 32'h0);
+    endtask
+
+    // Lines 0 to 3 train the stream; with pause, half-warps with the bit set then read lines
+    // far off with irregular steps. Lines 4 to 7 follow. Returns the lines read ahead.
+    task continue_after_pause(int stream, logic [39:0] base, bit pause, output logic [255:0] early);
+      longint mark;
+      int     far_lines [4] = '{40, 45, 47, 60};
+      set_descriptor(stream, make_desc(base, 16, 0, 0));
+      wait_drained("pause");
+      first_demand.delete();
+      demand_logging = 1'b1;
+      mark = cycle;
+      for (int k = 0; k < 4; k++) begin
+        send(line_request(stream, k));
+        wait_drained("pause");
+      end
+      if (pause) begin
+        set_descriptor(stream, make_desc(base, 16, 0, 0, 1'b1, 1'b1));
+        foreach (far_lines[i]) begin
+          send(line_request(stream, far_lines[i]));
+          wait_drained("pause");
+        end
+        set_descriptor(stream, make_desc(base, 16, 0, 0));
+      end
+      for (int k = 4; k < 8; k++) begin
+        send(line_request(stream, k));
+        wait_drained("pause");
+      end
+      demand_logging = 1'b0;
+      early = early_line_mask(base, mark);
+    endtask
+
+    task prefetch_off_commit_cases();
+      descriptor_t clear_desc;
+      descriptor_t set_desc;
+      logic [39:0] base;
+      logic [255:0] plain;
+      logic [255:0] paused;
+      longint      landed;
+      longint      mark;
+      int          in_flight;
+      int          early;
+
+      begin_case("prefetch-off: a commit sets the bit in mid-traffic");
+      quiet_slave();
+      slave.in_order = 1'b0;
+      slave.latency_low = 4;
+      slave.latency_high = 16;
+      base = 40'h07_4000_0000;
+      clear_desc = make_desc(base, 16, 0, 0);
+      set_desc = make_desc(base, 16, 0, 0, 1'b1, 1'b1);
+      set_descriptor(3, clear_desc);
+      write_register(REG_CTRL, 32'h1);
+      wait_drained("commit sets the bit");
+      first_demand.delete();
+      demand_logging = 1'b1;
+      for (int k = 0; k < 6; k++) send(line_request(3, k), 1);
+      stage(set_desc);
+      fork
+        for (int k = 6; k < 18; k++) send(line_request(3, k), 2);
+        begin
+          wait_cycles(20);
+          commit(3);
+        end
+      join
+
+      // Half-warps still owed when the commit has landed may have used the old descriptor,
+      // and one probe may be waiting; nothing else may read ahead
+      landed = cycle;
+      in_flight = 0;
+      foreach (board.pending[i]) if (board.pending[i].request.stream == 3'd3) in_flight++;
+      wait_drained("commit sets the bit");
+      early = early_lines(base, landed);
+      note($sformatf("commit sets the bit: %0d half-warps owed when it landed, %0d lines read ahead after it", in_flight, early));
+      if (early > in_flight + 1) fail($sformatf("commit sets the bit: %0d lines read ahead after the commit, with only %0d half-warps owed", early, in_flight));
+      mark = cycle;
+      for (int k = 18; k < 26; k++) begin
+        send(line_request(3, k));
+        wait_drained("commit sets the bit");
+      end
+      early = early_lines(base, mark);
+      if (early != 0) fail($sformatf("commit sets the bit: %0d lines read ahead of half-warps that used the new descriptor", early));
+      expect_descriptor_full(3, set_desc, "commit sets the bit");
+
+      begin_case("prefetch-off: a commit clears the bit in mid-traffic");
+      for (int k = 26; k < 32; k++) send(line_request(3, k), 1);
+      stage(clear_desc);
+      fork
+        for (int k = 32; k < 44; k++) send(line_request(3, k), 2);
+        begin
+          wait_cycles(20);
+          commit(3);
+        end
+      join
+      wait_drained("commit clears the bit");
+      mark = cycle;
+      for (int k = 44; k < 52; k++) begin
+        send(line_request(3, k));
+        wait_drained("commit clears the bit");
+      end
+      early = early_lines(base, mark);
+      if (early == 0) fail("commit clears the bit: no line was read ahead afterwards");
+      expect_descriptor_full(3, clear_desc, "commit clears the bit");
+      demand_logging = 1'b0;
+
+      // The same stream twice, once with a pause under the bit; the lines read ahead must match
+      begin_case("prefetch-off: the predictor keeps its line and step while the bit is set");
+      quiet_slave();
+      continue_after_pause(4, 40'h07_5000_0000, 1'b0, plain);
+      continue_after_pause(4, 40'h07_5100_0000, 1'b1, paused);
+      note($sformatf("lines read ahead: %h without the pause, %h with it", plain[63:0], paused[63:0]));
+      if (plain[12:0] == 13'd0) fail("predictor case: no line was read ahead without the pause");
+      if (paused[12:0] != plain[12:0]) fail($sformatf("predictor case: lines %h read ahead after the pause, %h without it", paused[12:0], plain[12:0]));
+      if (paused[255:13] != '0) fail($sformatf("predictor case: lines %h read ahead of half-warps with the bit set", paused[255:13] << 13));
+      write_register(REG_CTRL, 32'h0);
+    endtask
+
+    // ---------------------------------------------------------------------------
+    // Descriptor commits against half-warps held in the request port
+
+    // Generation of the descriptor whose beats a finished half-warp returned, -1 when they fit
+    // both or neither
+    function int used_generation(expected_half_warp entry);
+      int used;
+      int fits;
+      used = -1;
+      fits = 0;
+      for (int o = 0; o < entry.options; o++) begin
+        if (entry.alive[o]) begin
+          used = entry.generation[o];
+          fits++;
+        end
+      end
+      return fits == 1 ? used : -1;
+    endfunction
+
+    // An AR of a sector that the half-warp reads under the descriptor shows that it has left the port
+    function bit read_between(request_t request, descriptor_t desc, longint since, longint ending);
+      logic [39:0] addr;
+      for (int i = 0; i < 8; i++) begin
+        if (!request.lane_mask[i]) continue;
+        addr = lane_address(desc, request.index[32*i +: 32]);
+        foreach (slave.ar_log[n]) begin
+          if (slave.ar_log[n].cycle >= since && slave.ar_log[n].cycle < ending && slave.ar_log[n].addr[39:5] == addr[39:5]) return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // The caller has stopped ret_ready and queued more half-warps than the block takes. The
+    // caller drops the rest of its queue afterwards, which leaves the half-warp on the pins offered.
+    task wait_refused(string what);
+      longint accepted;
+      int     refused;
+      int     waited;
+      accepted = req_accept_count;
+      refused = 0;
+      waited = 0;
+      while (refused < 100) begin
+        @(negedge clk);
+        refused = (req_accept_count == accepted && req_queue.size() > 0) ? refused + 1 : 0;
+        accepted = req_accept_count;
+        waited++;
+        if (waited > 3000) begin
+          fail($sformatf("%s: req_ready did not stay low with ret_ready low", what));
+          return;
+        end
+      end
+    endtask
+
+    // A stalled return backs the half-warps up into the request port. Those known to have
+    // left it (an L2 read of their old sectors, or the head beat on the pins) must keep the
+    // old descriptor, and the last one accepted, still held, must take the new one. Old and
+    // new differ in base, offset, stride, format and the prefetch-off bit, so every
+    // half-warp's beats fit exactly one of them.
+    task commit_held_case();
+      descriptor_t       old_desc;
+      descriptor_t       new_desc;
+      expected_half_warp owed [$];
+      bit                left [$];
+      longint            mark;
+      int                old_generation;
+      int                new_generation;
+      int                used;
+      int                old_count;
+      int                new_count;
+      int                left_count;
+
+      begin_case("commit while half-warps wait in the request port behind a stalled return");
+      quiet_slave();
+      write_register(REG_CTRL, 32'h0);
+      old_desc = make_desc(40'h07_8000_0000, 16, 0, 0);
+      new_desc = make_desc(40'h07_8100_0000, 8, 4, 1, 1'b1, 1'b1);
+      set_descriptor(6, old_desc);
+      old_generation = generation_now[6];
+      stage(new_desc);
+      wait_drained("commit while held");
+
+      mark = cycle;
+      ret_ready_mode = RET_READY_LOW;
+      for (int k = 0; k < 96; k++) send(line_request(6, k));
+      wait_refused("commit while held");
+      req_queue.delete();
+      owed = board.pending;
+      left_count = 0;
+      foreach (owed[n]) begin
+        left.push_back(read_between(owed[n].request, old_desc, mark, cycle) || (n == 0 && ret_valid));
+        if (left[n]) left_count++;
+      end
+      if (owed.size() == 0) fail("commit while held: no half-warp was owed when the return stalled");
+      else if (left[owed.size() - 1]) fail("commit while held: the last half-warp accepted had already left the request port, so the case shows nothing");
+
+      commit(6);
+      new_generation = generation_now[6];
+      for (int k = 96; k < 100; k++) send(line_request(6, k));
+      ret_ready_mode = RET_READY_HIGH;
+      wait_drained("commit while held");
+      expect_descriptor_full(6, new_desc, "commit while held");
+
+      // the old descriptor up to one half-warp, the new one from there
+      old_count = 0;
+      new_count = 0;
+      foreach (owed[n]) begin
+        used = used_generation(owed[n]);
+        if (used == old_generation) begin
+          old_count++;
+          if (new_count != 0) fail($sformatf("commit while held: half-warp %0d used the old descriptor after an older one used the new", owed[n].serial));
+        end else if (used == new_generation) begin
+          new_count++;
+          if (left[n]) fail($sformatf("commit while held: half-warp %0d had left the request port before the commit, but used the new descriptor", owed[n].serial));
+        end else begin
+          fail($sformatf("commit while held: the beats of half-warp %0d do not fit exactly one descriptor", owed[n].serial));
+        end
+      end
+      note($sformatf("commit while held: %0d half-warps owed, %0d known to have left the port, %0d used the old descriptor and %0d the new",
+                     owed.size(), left_count, old_count, new_count));
+      if (owed.size() > 0 && used_generation(owed[owed.size() - 1]) != new_generation) begin
+        fail($sformatf("commit while held: half-warp %0d was still held in the request port when the commit landed, but did not use the new descriptor",
+                       owed[owed.size() - 1].serial));
+      end
+      check_lookup_counters("commit while held");
+    endtask
+
+    // Software that waits for STATUS bit 2 before the commit keeps the old descriptor for every
+    // accepted half-warp. The return stalls first, so that bit 2 must read 0 while half-warps
+    // wait in the port, and ret_ready rises while the bench polls it.
+    task commit_after_idle_case();
+      descriptor_t       old_desc;
+      descriptor_t       new_desc;
+      expected_half_warp owed [$];
+      logic [31:0]       status;
+      longint            started;
+      int                old_generation;
+      int                busy_reads;
+      int                used;
+
+      begin_case("commit after STATUS bit 2 with half-warps held in the request port");
+      quiet_slave();
+      old_desc = make_desc(40'h07_8200_0000, 16, 0, 0);
+      new_desc = make_desc(40'h07_8300_0000, 8, 4, 1, 1'b1, 1'b1);
+      set_descriptor(6, old_desc);
+      old_generation = generation_now[6];
+      stage(new_desc);
+      wait_drained("commit after idle");
+
+      ret_ready_mode = RET_READY_LOW;
+      for (int k = 0; k < 96; k++) send(line_request(6, k));
+      wait_refused("commit after idle");
+      req_queue.delete();
+      owed = board.pending;
+
+      fork
+        begin
+          wait_cycles(300);
+          ret_ready_mode = RET_READY_HIGH;
+        end
+      join_none
+      busy_reads = 0;
+      started = cycle;
+      do begin
+        read_register(REG_STATUS, status);
+        if (!status[2]) busy_reads++;
+        if (cycle - started > 5000) begin
+          fail("commit after idle: STATUS bit 2 did not rise after the return was released");
+          break;
+        end
+      end while (!status[2]);
+      commit(6);
+      wait fork;
+      for (int k = 96; k < 100; k++) send(line_request(6, k));
+      wait_drained("commit after idle");
+
+      note($sformatf("commit after idle: %0d half-warps owed, STATUS bit 2 read 0 %0d times", owed.size(), busy_reads));
+      if (busy_reads == 0) fail($sformatf("commit after idle: STATUS bit 2 was set with %0d half-warps owed and the return stalled", owed.size()));
+      foreach (owed[n]) begin
+        used = used_generation(owed[n]);
+        if (used != old_generation) fail($sformatf("commit after idle: half-warp %0d was accepted before STATUS bit 2 rose, but did not use the old descriptor", owed[n].serial));
+      end
+      check_lookup_counters("commit after idle");
+    endtask
+
+    // rst_n alone with the bit set; a half-warp waits at the port for the first cycle after it
+    task prefetch_off_core_reset();
+      descriptor_t off_desc;
+      descriptor_t on_desc;
+      longint      released;
+      longint      accepted_before;
+      int          early_on;
+
+      begin_case("prefetch-off: rst_n alone with the bit set in mid-traffic");
+      random_slave_knobs();
+      off_desc = make_desc(40'h07_6000_0000, 16, 0, 0, 1'b1, 1'b1);
+      on_desc = make_desc(40'h07_6010_0000, 16, 0, 0);
+      set_descriptor(2, on_desc);
+      set_descriptor(1, off_desc);
+      write_register(REG_CTRL, 32'h1);
+      for (int k = 0; k < 80; k++) send(line_request(1 + k % 2, k / 2));
+      while (req_queue.size() > 0) @(negedge clk);
+      wait_cycles(10);
+      if (board.pending.size() == 0) fail("no half-warp was in flight when rst_n fell");
+      @(negedge clk);
+      rst_n_level = 1'b0;
+      wait_cycles(30);
+      expect_slverr(1'b0, REG_DESC + 12'h1C);
+      expect_register(REG_STAGE_FORMAT, desc_word(off_desc, 3), DESC_FULL_MASK[3], "STAGE_FORMAT during rst_n");
+
+      send(line_request(1, 3));
+      wait_cycles(5);
+      if (!req_valid) fail("no request was waiting at the end of the core reset");
+      accepted_before = req_accept_count;
+      @(negedge clk);
+      rst_n_level = 1'b1;
+      released = cycle;
+      while (!req_ready && cycle - released < 20) @(negedge clk);
+      if (!req_ready) fail("req_ready did not rise after the core reset");
+      @(negedge clk);
+      if (req_accept_count == accepted_before) fail("the waiting request was not taken when req_ready rose");
+      expect_descriptor_full(1, '0, "right after rst_n");
+      wait_drained("after rst_n with the bit set");
+      for (int s = 0; s < 8; s++) expect_descriptor_full(s, '0, "after rst_n");
+      expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after rst_n");
+
+      // staging kept the bit, so a commit alone brings it back
+      commit(1);
+      expect_descriptor_full(1, off_desc, "committed again after rst_n");
+      set_descriptor(2, on_desc);
+      write_register(REG_CTRL, 32'h1);
+      check_off_beside_on("after rst_n", 1, 2, 40, 8, early_on);
+      write_register(REG_CTRL, 32'h0);
+      check_error_register("prefetch-off after rst_n");
+      expect_idle_status("prefetch-off after rst_n");
+    endtask
+
+    // Invalidate and MBIST entry in mid-traffic keep the bit
+    task prefetch_off_maintenance();
+      descriptor_t off_desc;
+      descriptor_t on_desc;
+      longint      run_cycles;
+      logic [13:0] fail_flags;
+      int          early_on;
+
+      begin_case("prefetch-off: invalidate in mid-traffic with the bit set");
+      off_desc = make_desc(40'h07_7000_0000, 16, 0, 0, 1'b1, 1'b1);
+      on_desc = make_desc(40'h07_7010_0000, 16, 0, 0);
+      set_descriptor(2, off_desc);
+      set_descriptor(5, on_desc);
+      write_register(REG_CTRL, 32'h1);
+      ret_ready_mode = RET_READY_RANDOM;
+      ret_ready_per_mille = 800;
+      slave.in_order = 1'b0;
+      slave.latency_low = 4;
+      slave.latency_high = 20;
+      for (int k = 0; k < 40; k++) send(line_request(k % 2 == 0 ? 2 : 5, k / 2));
+      wait_cycles(30);
+      invalidate("prefetch-off invalidate");
+      wait_drained("prefetch-off invalidate");
+      expect_descriptor_full(2, off_desc, "after invalidate");
+      expect_descriptor_full(5, on_desc, "after invalidate");
+      check_off_beside_on("after invalidate", 2, 5, 60, 8, early_on);
+
+      begin_case("prefetch-off: MBIST entry in mid-traffic with the bit set");
+      ret_ready_mode = RET_READY_RANDOM;
+      slave.in_order = 1'b0;
+      slave.latency_low = 4;
+      slave.latency_high = 20;
+      for (int k = 0; k < 40; k++) send(line_request(k % 2 == 0 ? 2 : 5, 100 + k / 2));
+      wait_cycles(30);
+      mbist_run("MBIST with the bit set", run_cycles, fail_flags);
+      if (fail_flags != 14'd0) fail($sformatf("MBIST with the bit set: fail flags %04h", fail_flags));
+      wait_drained("prefetch-off MBIST");
+      expect_descriptor_full(2, off_desc, "after MBIST");
+      expect_descriptor_full(5, on_desc, "after MBIST");
+      check_off_beside_on("after MBIST", 2, 5, 140, 8, early_on);
+      write_register(REG_CTRL, 32'h0);
+      check_error_register("prefetch-off maintenance");
+      expect_idle_status("prefetch-off maintenance");
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------------
@@ -3481,6 +4066,7 @@
     staging = '0;
     foreach (stream_cursor[s]) stream_cursor[s] = 32'd0;
     bench_driving = 1'b1;
+    demand_logging = 1'b0;
     wrapper_dirty = 1'b0;
     junk_inputs = 1'b1;
     apb_timing_check = 1'b1;
