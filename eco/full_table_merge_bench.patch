diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-22 20:53:51.149212539 +0000
+++ b/tb/vaf_tb.sv	2026-12-22 20:53:51.155684673 +0000
@@ -62,6 +62,9 @@
   // Tags of the lines of the R2 case in every set
   localparam int R2_TAG = 1024;
 
+  // Miss table entries (N_MSHR of the design)
+  localparam int MISS_ENTRIES = 16;
+
   // ---------------------------------------------------------------------------
   // Pins
 
@@ -3283,6 +3286,144 @@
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
     // Protocol models, decision 10: +flip_macro=9 breaks way 1, where A waits for its read,
     // and the next lookup of A takes a second way with a read of its own
     task parity_second_way_case();
@@ -3346,6 +3487,10 @@
       held_number_case();
       error_retry_case();
       victim_pending_case();
+      full_table_merge_case();
+      full_table_fill_case();
+      full_table_probe_case();
+      slave.in_order = 1'b0;
       slave.latency_low = 4;
       slave.latency_high = 12;
 
