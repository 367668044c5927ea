diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-23 02:44:18.437690397 +0000
+++ b/tb/vaf_tb.sv	2026-12-23 02:44:18.444430463 +0000
@@ -1604,6 +1604,312 @@
       end
     endtask
 
+    // An R beat that names none of the slave's reads, presented from the next falling edge
+    task send_stray(logic [7:0] id, logic [255:0] data);
+      while (slave.presenting) @(posedge clk);
+      slave.presenting = 1'b1;
+      slave.presenting_bad = 1'b1;
+      slave.current.id = id;
+      slave.current.addr = 40'd0;
+      slave.response = RESP_OKAY;
+      slave.data = data;
+    endtask
+
+    task wait_stray_sent();
+      while (slave.presenting) @(posedge clk);
+    endtask
+
+    // R beats that name a read which the block shows on AR, or holds behind it, before L2
+    // has taken that read. Each is dropped and sets ERROR bit 3, and the read's own answer
+    // fills the sector.
+    task early_rid_case();
+      int          sectors [4] = '{4, 2, 1, 2};
+      logic [39:0] line;
+      logic [7:0]  id;
+      longint      mark;
+      longint      stray_cycle;
+      transfer_t   read;
+
+      check_error_register("before the early l2_rid");
+      clear_error_register();
+      ret_ready_mode = RET_READY_HIGH;
+      slave.in_order = 1'b1;
+      slave.gap_per_mille = 0;
+      slave.latency_low = 4;
+      slave.latency_high = 4;
+      set_descriptor(0, make_desc(40'd0, 4, 0, 0));
+      write_register(REG_CTRL, 32'h0);
+
+      // Four reads fill the AR output flops, both AR buffer slots and the miss table's AR
+      // register, and two reads fill the output flops and one slot. The single read between
+      // the two pairs moves the second pair to the other slot.
+      foreach (sectors[n]) begin
+        if (sectors[n] == 1) begin_case("strides: early l2_rid while one read waits on AR");
+        else begin_case($sformatf("strides: early l2_rid while %0d reads wait on AR", sectors[n]));
+        line = line_address(30, 25 + n);
+        mark = cycle;
+        slave.arready_per_mille = 0;
+        send(word_request(0, line, 8'((1 << sectors[n]) - 1), 8));
+        wait_cycles(30);
+        if (!l2_arvalid) fail("early l2_rid: no read is shown on AR");
+        id = l2_arid;
+        for (int s = 0; s < sectors[n]; s++) begin
+          send_stray({id[7:2], 2'(s)}, ~model.sector_data(line + 40'(32 * s)));
+          wait_stray_sent();
+        end
+        wait_cycles(10);
+        slave.arready_per_mille = 1000;
+        wait_drained("early l2_rid, held reads");
+        for (int s = 0; s < sectors[n]; s++) begin
+          if (ar_count(line + 40'(32 * s), mark) != 1) fail($sformatf("early l2_rid: sector %0d of %h read %0d times", s, line, ar_count(line + 40'(32 * s), mark)));
+        end
+        check_error_register("early l2_rid, held reads");
+        clear_error_register();
+        send(word_request(0, line, 8'((1 << sectors[n]) - 1), 8));
+        wait_drained("early l2_rid, held reads again");
+        if (ar_count(line, mark) != 1) fail("early l2_rid: the line missed again after its reads returned");
+      end
+
+      // R and AR transfer at one edge
+      begin_case("strides: early l2_rid at the edge of its AR transfer");
+      line = line_address(31, 18);
+      mark = cycle;
+      slave.arready_per_mille = 0;
+      send(word_request(0, line));
+      wait_cycles(30);
+      @(posedge clk);
+      slave.arready_per_mille = 1000;
+      send_stray(l2_arid, ~model.sector_data(line));
+      wait_stray_sent();
+      stray_cycle = last_r_cycle;
+      wait_drained("early l2_rid, one edge");
+      read = nth_ar(line, mark, 0);
+      if (read.cycle != stray_cycle) fail($sformatf("early l2_rid, one edge: AR in cycle %0d and R in cycle %0d", read.cycle, stray_cycle));
+      if (ar_count(line, mark) != 1) fail($sformatf("early l2_rid, one edge: sector %h read %0d times", line, ar_count(line, mark)));
+      check_error_register("early l2_rid, one edge");
+      clear_error_register();
+
+      early_rid_skid_case(2, 1'b0, 40);
+      early_rid_skid_case(3, 1'b1, 50);
+      slave.in_order = 1'b0;
+    endtask
+
+    // The hits keep the head on banks 0 and 1, so the fills of sector 0 wait and fill the
+    // fill buffer. Behind two of them the stray waits in the R skid while its AR transfers
+    // at the next edge, and behind three it waits in the R pin flops with its AR at its own
+    // edge.
+    task early_rid_skid_case(int held_count, bit same_edge, int tag);
+      logic [39:0] hit_line;
+      logic [39:0] held [$];
+      logic [39:0] line;
+      logic [7:0]  id;
+      longint      mark;
+      longint      stray_cycle;
+      longint      ar_cycle;
+      bit          rready_low [longint];
+
+      if (same_edge) begin_case($sformatf("strides: early l2_rid behind %0d fills, AR at its own edge", held_count));
+      else begin_case($sformatf("strides: early l2_rid behind %0d fills, AR at the next edge", held_count));
+      hit_line = line_address(32, 19);
+      for (int k = 0; k < held_count; k++) held.push_back(line_address(tag + k, 20 + k));
+      line = line_address(tag + held_count, 24);
+      send(word_request(0, hit_line));
+      wait_drained("early l2_rid, warm line");
+      mark = cycle;
+      slave.arready_per_mille = 1000;
+      slave.hold = 1'b1;
+      ret_ready_mode = RET_READY_LOW;
+      repeat (40) send(word_request(0, hit_line));
+      foreach (held[k]) send(word_request(0, held[k]));
+      foreach (held[k]) wait_ar(held[k], mark, "early l2_rid, fills");
+      slave.arready_per_mille = 0;
+      send(word_request(0, line));
+      wait_cycles(30);
+      id = l2_arid;
+      ret_ready_mode = RET_READY_HIGH;
+      wait_cycles(12);
+      @(posedge clk);
+      slave.hold = 1'b0;
+      while (slave.waiting.size() > 0) @(posedge clk);
+      send_stray(id, ~model.sector_data(line));
+      if (same_edge) slave.arready_per_mille = 1000;
+      wait_stray_sent();
+      stray_cycle = last_r_cycle;
+      slave.arready_per_mille = 1000;
+      repeat (3) begin
+        @(negedge clk);
+        #0.01;
+        rready_low[cycle] = !l2_rready;
+      end
+      wait_drained("early l2_rid, fills");
+
+      // the stray waited where the case meant it to
+      ar_cycle = nth_ar(line, mark, 0).cycle;
+      if (ar_cycle != stray_cycle + (same_edge ? 0 : 1)) fail($sformatf("early l2_rid, fills: AR in cycle %0d and R in cycle %0d", ar_cycle, stray_cycle));
+      if (!rready_low[stray_cycle + 1] || (same_edge && !rready_low[stray_cycle])) fail("early l2_rid, fills: l2_rready stayed high, so the stray did not wait");
+
+      if (ar_count(line, mark) != 1) fail($sformatf("early l2_rid, fills: sector %h read %0d times", line, ar_count(line, mark)));
+      check_error_register("early l2_rid, fills");
+      clear_error_register();
+    endtask
+
+    // Pins of one idle-entry round: the first edge at which the line's read is shown on AR,
+    // and whether a return beat carried the stray's data
+    longint shown_cycle;
+    bit     stray_returned;
+    bit     watching;
+
+    task watch_round(logic [39:0] line, logic [255:0] stray_data);
+      shown_cycle = -1;
+      stray_returned = 1'b0;
+      watching = 1'b1;
+      fork
+        while (watching) begin
+          @(negedge clk);
+          #0.01;
+          if (shown_cycle < 0 && l2_arvalid && l2_araddr[39:5] == line[39:5]) shown_cycle = cycle;
+          if (ret_valid && ret_ready && ret_data == stray_data) stray_returned = 1'b1;
+        end
+      join_none
+    endtask
+
+    // Eight lines miss sectors 0 and 1 behind 40 hits, and L2 then answers sector 0 of each.
+    // The hits keep the head on bank pair 0, so those fills wait and the R port fills up. A
+    // fresh line is requested the given number of cycles after L2 starts answering, and the
+    // stray with the given l2_rid follows the eight beats. The reads of sector 1 keep the
+    // eight miss entries busy, so the entry that the stray names stays idle until the fresh
+    // line takes it. L2 takes the line's read 20 cycles after the stray.
+    task idle_entry_round(int tag, int lag, bit with_stray, logic [7:0] id, output transfer_t read, output bit premise);
+      logic [39:0]       hit_line;
+      logic [39:0]       held [$];
+      logic [39:0]       line;
+      logic [255:0]      stray_data;
+      longint            mark;
+      longint            accepted;
+      longint            answers;
+      longint            stray_cycle;
+      int                waited;
+      bit                rready_low [longint];
+      expected_half_warp entry;
+
+      hit_line = line_address(33, 41);
+      for (int k = 0; k < 8; k++) held.push_back(line_address(tag + k, 32 + k));
+      line = line_address(tag + 8, 40);
+      stray_data = ~model.sector_data(line);
+      stray_cycle = -1;
+
+      // held reads
+      mark = cycle;
+      slave.arready_per_mille = 1000;
+      slave.hold = 1'b1;
+      ret_ready_mode = RET_READY_LOW;
+      foreach (held[k]) slave.delay_once[held[k][39:5] + 35'd1] = 100;
+      repeat (40) send(word_request(0, hit_line));
+      foreach (held[k]) send(two_sector_request(held[k]));
+      foreach (held[k]) begin
+        wait_ar(held[k], mark, "idle-entry l2_rid, held reads");
+        wait_ar(held[k] + 40'd32, mark, "idle-entry l2_rid, held reads");
+      end
+      slave.arready_per_mille = 0;
+
+      // answers, the fresh line and the stray
+      answers = r_beat_count;
+      slave.hold = 1'b0;
+      ret_ready_mode = RET_READY_HIGH;
+      fork
+        begin
+          wait_cycles(lag);
+          accepted = req_accept_count;
+          send(word_request(0, line));
+          while (req_accept_count == accepted) @(negedge clk);
+          entry = board.pending[$];
+          watch_round(line, stray_data);
+        end
+        if (with_stray) begin
+          while (r_beat_count < answers + 8) @(posedge clk);
+          send_stray(id, stray_data);
+          wait_stray_sent();
+          stray_cycle = last_r_cycle;
+          repeat (2) begin
+            @(negedge clk);
+            #0.01;
+            rready_low[cycle] = !l2_rready;
+          end
+        end
+      join
+      wait_cycles(20);
+      slave.arready_per_mille = 1000;
+
+      // The board stops at a beat that does not match. The line's half-warp is the last one,
+      // so its failure is reported here and the half-warp dropped to keep the run going.
+      waited = 0;
+      while (!stray_returned && entry.beats_seen == 0 && waited < 1000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (stray_returned) begin
+        fail($sformatf("idle-entry l2_rid: the half-warp of the line returned the data of the stray beat (line requested %0d cycles after the answers)", lag));
+        if (board.pending.size() > 0 && board.pending[0] == entry) begin
+          void'(board.pending.pop_front());
+          board.lines += entry.lines[0];
+          board.half_warps++;
+        end
+      end
+      watching = 1'b0;
+      wait_drained("idle-entry l2_rid", 2000);
+
+      read = nth_ar(line, mark, 0);
+      if (ar_count(line, mark) != 1) fail($sformatf("idle-entry l2_rid: sector %h read %0d times", line, ar_count(line, mark)));
+      check_error_register("idle-entry l2_rid");
+      clear_error_register();
+
+      // the stray waited in the port, named the line's miss entry and came ahead of its read
+      premise = with_stray && read.id == id && rready_low.exists(stray_cycle) && rready_low[stray_cycle]
+                && shown_cycle > stray_cycle && read.cycle > stray_cycle;
+      if (with_stray) begin
+        note($sformatf("idle-entry l2_rid: line requested %0d cycles after the answers, stray taken in cycle %0d, read shown in cycle %0d and taken in cycle %0d with l2_arid %h%s",
+                       lag, stray_cycle, shown_cycle, read.cycle, read.id, premise ? "" : ", outside the window"));
+      end
+    endtask
+
+    // An R beat whose l2_rid names a miss entry that is idle at its R transfer must be dropped
+    // with ERROR bit 3. The port judged such a beat only against the reads on their way to AR
+    // and left the rest to the fill. A beat that waited in the R skid while its entry loaded a
+    // read was then taken as that read's data, and L2's real answer dropped. A first round
+    // without a stray shows the l2_arid of the line's read, and the stray rounds then move the
+    // line's request across the time in which the stray waits.
+    task idle_entry_rid_case();
+      transfer_t  read;
+      logic [7:0] id;
+      int         in_window;
+      bit         premise;
+
+      begin_case("strides: l2_rid of an idle miss entry that loads its read while the beat waits");
+      check_error_register("before the idle-entry l2_rid");
+      clear_error_register();
+      ret_ready_mode = RET_READY_HIGH;
+      slave.in_order = 1'b1;
+      slave.gap_per_mille = 0;
+      slave.latency_low = 4;
+      slave.latency_high = 4;
+      slave.arready_per_mille = 1000;
+      set_descriptor(0, make_desc(40'd0, 4, 0, 0));
+      write_register(REG_CTRL, 32'h0);
+      invalidate("idle-entry l2_rid");
+      send(word_request(0, line_address(33, 41)));
+      wait_drained("idle-entry l2_rid, warm line");
+
+      idle_entry_round(60, 12, 1'b0, 8'd0, read, premise);
+      id = read.id;
+      in_window = 0;
+      for (int lag = 8; lag < 16; lag++) begin
+        idle_entry_round(70 + 10 * lag, lag, 1'b1, id, read, premise);
+        if (premise) in_window++;
+      end
+      if (in_window == 0) fail("idle-entry l2_rid: in no round did the stray wait in the port ahead of its entry's read");
+      slave.in_order = 1'b0;
+    endtask
+
     task test_strides();
       descriptor_t descs [8];
       logic [39:0] region;
@@ -1663,6 +1969,8 @@
       probe_error_case();
       error_wait_case();
       unknown_rid_case();
+      early_rid_case();
+      idle_entry_rid_case();
 
       check_lookup_counters("strides");
       check_error_register("strides");
