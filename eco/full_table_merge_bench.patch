diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-23 02:44:18.471375939 +0000
+++ b/tb/vaf_tb.sv	2026-12-23 02:44:18.478156812 +0000
@@ -62,6 +62,9 @@
   // Tags of the lines of the R2 case in every set
   localparam int R2_TAG = 1024;
 
+  // Miss table entries (N_MSHR of the design)
+  localparam int MISS_ENTRIES = 16;
+
   // ---------------------------------------------------------------------------
   // Pins
 
@@ -3730,6 +3733,360 @@
       else if (evicting.cycle <= filled) fail($sformatf("victim-pending: E took a way in cycle %0d, while A's probe reads were at L2 until cycle %0d", evicting.cycle, filled));
     endtask
 
+    // One read each of fresh lines in sets 8 upwards, which L2 holds unanswered
+    task hold_reads(int count, string what);
+      int waited;
+      slave.hold = 1'b1;
+      for (int n = 0; n < count; n++) send(word_request(0, line_address(spare_tag, 8 + n)));
+      spare_tag++;
+      waited = 0;
+      while (slave.outstanding() < count) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 200) begin
+          fail($sformatf("%s: %0d of %0d reads reached L2", what, slave.outstanding(), count));
+          return;
+        end
+      end
+    endtask
+
+    // Protocol models, decision 4: L2 holds the reads of all but one miss entry, sector 0 of
+    // L takes the last one, and sector 1 of L follows 0 to 11 cycles later. It merges into L's
+    // entry, so its read leaves at once, while L2 still answers nothing.
+    task full_table_merge_case();
+      logic [39:0] line;
+      transfer_t   first;
+      transfer_t   second;
+      longint      mark;
+      begin_case("full-table merge: sector 1 of L behind sector 0, which took the last miss entry");
+      quiet_slave();
+      for (int spacing = 0; spacing < 12; spacing++) begin
+        mark = cycle;
+        hold_reads(MISS_ENTRIES - 1, "full-table merge");
+        line = line_address(spare_tag, 30);
+        spare_tag++;
+        send(word_request(0, line));
+        send(word_request(0, line + 40'd32), spacing);
+        wait_ar(line + 40'd32, mark, $sformatf("full-table merge, spacing %0d", spacing), 40);
+        first = nth_ar(line, mark, 0);
+        second = nth_ar(line + 40'd32, mark, 0);
+        if (first.cycle >= 0 && second.cycle >= 0 && first.id[7:2] != second.id[7:2]) begin
+          fail($sformatf("full-table merge, spacing %0d: sectors 0 and 1 of L read by miss entries %0d and %0d", spacing, first.id[7:2], second.id[7:2]));
+        end
+        slave.hold = 1'b0;
+        wait_drained("full-table merge");
+      end
+    endtask
+
+    // The entry of a read is freed when its R beat enters the fill buffer, but the sector
+    // stays pending until the bank write. With the table full, L's only read comes back while
+    // the head reads hits of H from the same bank pair, so the fill waits two cycles. M, held
+    // in compare for want of an entry, takes L's freed entry, and sector 1 of L, right behind
+    // it, finds sector 0 still pending. It must wait for a free entry of its own.
+    task full_table_fill_case();
+      logic [39:0] hit_line;
+      logic [39:0] line;
+      logic [39:0] newcomer;
+      transfer_t   freed;
+      transfer_t   taken;
+      transfer_t   merged;
+      longint      mark;
+      longint      released;
+      begin_case("full-table merge: sector 1 of L while the R beat of L's last read waits in the fill buffer");
+      quiet_slave();
+      hit_line = line_address(spare_tag, 31);
+      line = line_address(spare_tag, 30);
+      newcomer = line_address(spare_tag, 29);
+      spare_tag++;
+      send(word_request(0, hit_line));
+      wait_drained("full-table fill");
+
+      mark = cycle;
+      ret_ready_mode = RET_READY_LOW;
+      repeat (40) send(word_request(0, hit_line));
+      hold_reads(MISS_ENTRIES - 1, "full-table fill");
+      send(word_request(0, line));
+      send(word_request(0, newcomer));
+      send(word_request(0, line + 40'd32));
+      wait_ar(line, mark, "full-table fill");
+      wait_cycles(20);
+
+      // every read but L's waits another 100 cycles
+      foreach (slave.waiting[i]) if (slave.waiting[i].addr[39:5] != line[39:5]) slave.waiting[i].due = cycle + 100;
+      ret_ready_mode = RET_READY_HIGH;
+      wait_cycles(8);
+      released = cycle;
+      slave.hold = 1'b0;
+      wait_drained("full-table fill", 2000);
+
+      freed = nth_ar(line, mark, 0);
+      taken = nth_ar(newcomer, mark, 0);
+      merged = nth_ar(line + 40'd32, mark, 0);
+      if (ar_count(line + 40'd32, mark) != 1) fail($sformatf("full-table fill: %0d reads of sector 1 of L, expected 1", ar_count(line + 40'd32, mark)));
+      if (taken.cycle < 0 || freed.id[7:2] != taken.id[7:2] || taken.cycle > released + 40) begin
+        fail("full-table fill: M did not take L's entry when L's beat came back, so the case did not run");
+      end
+      if (merged.cycle >= 0 && merged.cycle < taken.cycle) fail("full-table fill: sector 1 of L was read before M took L's entry");
+    endtask
+
+    // The same for a probe. L2 holds the reads of all but five entries, one of them sector 0 of
+    // P, and stream 1 steps a line a half-warp towards P. Right behind its third half-warp,
+    // four lookups of sector 1 of lines whose sector 0 is resident take the last entries, one
+    // a cycle since they write no tag, just before the probe of P is compared. The probe
+    // merges into P's entry instead of being dropped. Those lines lie at irregular steps, so
+    // that stream 0 places no probe of its own.
+    task full_table_probe_case();
+      logic [39:0] probed;
+      logic [39:0] resident [4];
+      int          sets [4];
+      longint      mark;
+      longint      hits;
+      longint      misses;
+      longint      prefetches;
+      longint      parity;
+      begin_case("full-table merge: a probe of P when the last entries go just ahead of it");
+      quiet_slave();
+      sets = '{40, 43, 51, 33};
+      probed = line_address(spare_tag, 20);
+      foreach (resident[n]) resident[n] = line_address(spare_tag, sets[n]);
+      spare_tag++;
+      set_descriptor(1, make_desc(probed - 40'd384, 16, 0, 0));
+      for (int k = 0; k < 3; k++) send(make_request(1, 8'hFF, 32'(8 * k)));
+      foreach (resident[n]) send(word_request(0, resident[n]));
+      wait_drained("full-table probe");
+      clear_counters();
+
+      mark = cycle;
+      hold_reads(MISS_ENTRIES - 5, "full-table probe");
+      send(word_request(0, probed));
+      wait_ar(probed, mark, "full-table probe");
+      write_register(REG_CTRL, 32'h1);
+      for (int k = 0; k < 3; k++) send(make_request(1, 8'hFF, 32'(8 * k)));
+      foreach (resident[n]) send(word_request(0, resident[n] + 40'd32));
+      for (int sector = 1; sector < 4; sector++) wait_ar(probed + 40'(32 * sector), mark, "full-table probe", 60);
+      write_register(REG_CTRL, 32'h0);
+      slave.hold = 1'b0;
+      wait_drained("full-table probe");
+      read_counters(hits, misses, prefetches, parity);
+      if (prefetches != 1) fail($sformatf("full-table probe: PREFETCH_COUNT %0d, expected 1", prefetches));
+    endtask
+
+    // Sectors 0 to 2 of a fresh line in each of sets 8 upwards, one half-warp a line, so that
+    // every miss entry holds three reads, all held at L2
+    task take_entries_three_reads(output logic [39:0] lines [$], input longint since, input string what);
+      bit        entries [int];
+      transfer_t read;
+      int        waited;
+      lines.delete();
+      slave.hold = 1'b1;
+      for (int n = 0; n < MISS_ENTRIES; n++) begin
+        lines.push_back(line_address(spare_tag, 8 + n));
+        send(word_request(0, lines[n], 8'h07, 8));
+      end
+      spare_tag++;
+      waited = 0;
+      while (slave.outstanding() < 3 * MISS_ENTRIES) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 300) begin
+          fail($sformatf("%s: %0d of %0d reads reached L2", what, slave.outstanding(), 3 * MISS_ENTRIES));
+          return;
+        end
+      end
+      foreach (lines[n]) begin
+        read = nth_ar(lines[n], since, 0);
+        entries[int'(read.id[7:2])] = 1'b1;
+      end
+      if (entries.size() != MISS_ENTRIES) fail($sformatf("%s: the lines took %0d miss entries, not all %0d", what, entries.size(), MISS_ENTRIES));
+    endtask
+
+    task wait_idle(string what, int limit = 400);
+      int waited;
+      waited = 0;
+      while (!traffic_idle()) begin
+        @(negedge clk);
+        waited++;
+        if (waited > limit) begin
+          fail($sformatf("%s: traffic did not drain in %0d cycles", what, limit));
+          return;
+        end
+      end
+    endtask
+
+    function longint accepted_at(request_t request);
+      foreach (board.pending[i]) if (board.pending[i].request == request) return board.pending[i].accepted;
+      return -1;
+    endfunction
+
+    // R beats of sectors 0 and 1 since a cycle, and the cycles of the first and the last
+    function int stream_beats(longint since, output longint first, output longint last);
+      int count;
+      count = 0;
+      first = -1;
+      last = -1;
+      foreach (slave.r_log[i]) begin
+        if (slave.r_log[i].cycle < since || slave.r_log[i].addr[6:5] > 2'd1) continue;
+        if (first < 0) first = slave.r_log[i].cycle;
+        last = slave.r_log[i].cycle;
+        count++;
+      end
+      return count;
+    endfunction
+
+    // Of the lines not used yet, the first with none of its stream beats in a range of them
+    function int quiet_line(int owners [$], bit used [], int first, int last);
+      bit busy [];
+      busy = new [MISS_ENTRIES];
+      foreach (owners[j]) if (j >= first && j <= last) busy[owners[j]] = 1'b1;
+      for (int n = 0; n < MISS_ENTRIES; n++) if (!used[n] && !busy[n]) return n;
+      return -1;
+    endfunction
+
+    // Protocol models, decisions 4 and 5. Every miss entry holds reads of sectors 0 to 2 of its
+    // line, and L2 returns the sector 0 and 1 beats of all entries one a cycle while it keeps
+    // every sector 2 read, so no entry is freed. Lookups of sector 3 of these lines, 0 to 12
+    // cycles into that stream, merge into their lines' entries whatever the fill buffer holds,
+    // and each read must leave no later than with nothing streaming. The RTL took any beat in
+    // the fill buffer for a freed entry and held the lookup, and every one behind it, until
+    // the stream had ended.
+    task full_table_stream_case();
+      logic [39:0] lines [$];
+      logic [39:0] target;
+      request_t    lookups [$];
+      int          targets [$];
+      int          owners [$];
+      int          reference [4];
+      bit          used [];
+      transfer_t   merged;
+      transfer_t   owner;
+      longint      mark;
+      longint      released;
+      longint      accepted;
+      longint      first_beat;
+      longint      last_beat;
+      int          latency;
+      int          middle;
+      int          streamed;
+      int          index;
+      int          own_seen;
+      int          other_seen;
+      bit          own_beat;
+      string       what;
+      begin_case("full-table merge: sector 3 lookups while the other sectors of every entry stream into the fill buffer");
+      quiet_slave();
+
+      // Four streams with lookups 4 cycles apart, the first 0 to 3 cycles into the stream.
+      // After an even start a lookup takes the line whose beats come in the middle of its
+      // wait, if that line is still unused, and otherwise a line with no beat in that time.
+      own_seen = 0;
+      other_seen = 0;
+      for (int start = 0; start < 4; start++) begin
+        what = $sformatf("full-table stream from cycle %0d", start);
+        mark = cycle;
+        take_entries_three_reads(lines, mark, what);
+        used = new [MISS_ENTRIES];
+
+        // reference, four lookups 4 cycles apart on the last lines, with nothing streaming
+        if (start == 0) begin
+          lookups.delete();
+          for (int k = 0; k < 4; k++) begin
+            used[MISS_ENTRIES - 1 - k] = 1'b1;
+            lookups.push_back(word_request(0, lines[MISS_ENTRIES - 1 - k] + 40'd96));
+            send(lookups[k], k == 0 ? 0 : 3);
+          end
+          for (int k = 0; k < 4; k++) begin
+            target = lines[MISS_ENTRIES - 1 - k] + 40'd96;
+            wait_ar(target, mark, "full-table stream, reference", 200);
+            merged = nth_ar(target, mark, 0);
+            accepted = accepted_at(lookups[k]);
+            reference[k] = (merged.cycle < 0 || accepted < 0) ? -1 : int'(merged.cycle - accepted);
+          end
+          note($sformatf("full-table stream: with nothing streaming, the reads left %0d, %0d, %0d and %0d cycles after acceptance",
+                         reference[0], reference[1], reference[2], reference[3]));
+          if (reference[0] < 0 || reference[1] < 0 || reference[2] < 0 || reference[3] < 0) begin
+            foreach (slave.waiting[i]) slave.waiting[i].due = cycle;
+            slave.hold = 1'b0;
+            wait_drained("full-table stream, reference");
+            return;
+          end
+          middle = reference[0] / 2;
+        end
+
+        // order of the stream, from the reads that L2 holds
+        owners.delete();
+        foreach (slave.waiting[i]) begin
+          if (slave.waiting[i].addr[6:5] > 2'd1) continue;
+          foreach (lines[n]) if (lines[n][39:7] == slave.waiting[i].addr[39:7]) owners.push_back(n);
+        end
+        targets.delete();
+        lookups.delete();
+        for (int offset = start; offset <= 12; offset += 4) begin
+          index = (start % 2 == 0 && offset + middle < owners.size()) ? owners[offset + middle] : -1;
+          if (index < 0 || used[index]) index = quiet_line(owners, used, offset, offset + reference[0]);
+          if (index < 0) begin
+            fail($sformatf("%s: no line left for the lookup at cycle %0d", what, offset));
+            break;
+          end
+          used[index] = 1'b1;
+          targets.push_back(index);
+          lookups.push_back(word_request(0, lines[index] + 40'd96));
+        end
+
+        // sector 2 reads stay at L2 until the checks are done
+        foreach (slave.waiting[i]) slave.waiting[i].due = slave.waiting[i].addr[6:5] == 2'd2 ? cycle + 100000 : cycle;
+        released = cycle;
+        slave.hold = 1'b0;
+        foreach (lookups[k]) send(lookups[k], k == 0 ? start : 3);
+        foreach (targets[k]) wait_ar(lines[targets[k]] + 40'd96, mark, what, 200);
+
+        // end of the stream
+        streamed = stream_beats(released, first_beat, last_beat);
+        for (int waited = 0; waited < 200 && streamed < 2 * MISS_ENTRIES; waited++) begin
+          @(negedge clk);
+          streamed = stream_beats(released, first_beat, last_beat);
+        end
+        if (streamed != 2 * MISS_ENTRIES) fail($sformatf("%s: %0d of the %0d sector 0 and 1 beats came back", what, streamed, 2 * MISS_ENTRIES));
+        foreach (lines[n]) begin
+          if (r_count(lines[n] + 40'd64, mark) != 0) fail($sformatf("%s: the sector 2 read of line %0d came back, so its entry was freed", what, n));
+        end
+
+        foreach (targets[k]) begin
+          target = lines[targets[k]] + 40'd96;
+          merged = nth_ar(target, mark, 0);
+          owner = nth_ar(lines[targets[k]], mark, 0);
+          accepted = accepted_at(lookups[k]);
+          if (merged.cycle < 0 || accepted < 0 || first_beat < 0) continue;
+          latency = int'(merged.cycle - accepted);
+          own_beat = 1'b0;
+          foreach (slave.r_log[i]) begin
+            if (slave.r_log[i].cycle >= accepted && slave.r_log[i].cycle <= accepted + reference[k]
+                && slave.r_log[i].addr[39:7] == lines[targets[k]][39:7]) own_beat = 1'b1;
+          end
+          note($sformatf("%s: line %0d accepted %0d cycles into the stream, read after %0d cycles%s", what, targets[k],
+                         accepted - first_beat, latency, own_beat ? ", own entry's beat meanwhile" : ""));
+          if (first_beat > accepted || last_beat < accepted + reference[k]) begin
+            fail($sformatf("%s: the stream ran from cycle %0d to %0d, not over the lookup of line %0d from %0d to %0d", what,
+                           first_beat, last_beat, targets[k], accepted, accepted + reference[k]));
+            continue;
+          end
+          if (merged.id[7:2] != owner.id[7:2]) fail($sformatf("%s: sector 3 of line %0d read by miss entry %0d, its line's is %0d", what, targets[k], merged.id[7:2], owner.id[7:2]));
+          if (own_beat) own_seen++;
+          else other_seen++;
+          if (latency > reference[k]) begin
+            fail($sformatf("full-table stream: merge read after %0d cycles, %0d with nothing streaming (line %0d, %0d cycles into the stream)",
+                           latency, reference[k], targets[k], accepted - first_beat));
+          end
+        end
+
+        foreach (slave.waiting[i]) slave.waiting[i].due = cycle;
+        wait_idle(what);
+      end
+      if (own_seen == 0 || other_seen == 0) begin
+        fail($sformatf("full-table stream: %0d lookups saw a beat of their own entry and %0d only beats of others, expected some of each", own_seen, other_seen));
+      end
+      wait_drained("full-table stream");
+    endtask
+
     // Protocol models, decision 10: +flip_macro=9 breaks way 1, where A waits for its read,
     // and the next lookup of A takes a second way with a read of its own
     task parity_second_way_case();
@@ -3793,6 +4150,11 @@
       held_number_case();
       error_retry_case();
       victim_pending_case();
+      full_table_merge_case();
+      full_table_fill_case();
+      full_table_probe_case();
+      full_table_stream_case();
+      slave.in_order = 1'b0;
       slave.latency_low = 4;
       slave.latency_high = 12;
 
