diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-21 22:37:25.691115281 +0000
+++ b/tb/vaf_tb.sv	2026-12-21 22:37:25.695575951 +0000
@@ -3371,6 +3371,7 @@
       check_error_register("hazards");
       expect_idle_status("hazards");
       parity_second_way_case();
+      last_use_limit_case();
     endtask
 
     // ---------------------------------------------------------------------------
@@ -4013,6 +4014,86 @@
       expect_idle_status("prefetch-off maintenance");
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Last-use scrub at its limit
+
+    // A last-use number that leaves the full window of 64 lookups comes back into it 64 lookups
+    // later, so at one hit a cycle the scrub has about 64 cycles to flag its way. Here old
+    // (way 3 of set 44) issues while the queue is full, 125 hits of set 45 follow at one a
+    // cycle, then hits of the lines in ways 0 to 2, which keep those ways in the window, and
+    // then a miss into set 44 just after old's number has come back. Way 3 is the only victim
+    // the miss may take, and only its retired flag makes it one. The turns start at every
+    // phase modulo 66, so that a scrub only two cycles too slow also meets its bad phase, and
+    // the new line of each turn takes the place of old.
+    task last_use_limit_case();
+      logic [39:0] filler;
+      logic [39:0] held [3];
+      logic [39:0] old;
+      logic [39:0] newcomer;
+      longint      released;
+      longint      accepted;
+      longint      bubbles;
+      transfer_t   read;
+      int          worst;
+
+      begin_case("last-use limit: a miss into set 44 after 64 lookups at one a cycle, at 66 phases");
+      deadline_ns = $realtime + 45000.0;
+      quiet_slave();
+      write_register(REG_CTRL, 32'h0);
+      fresh_set(44);
+      filler = line_address(70, 45);
+      foreach (held[w]) held[w] = line_address(80 + w, 44);
+      old = line_address(83, 44);
+      send(word_request(0, filler));
+      foreach (held[w]) send(word_request(0, held[w]));
+      send(word_request(0, old));
+      wait_drained("last-use limit");
+
+      worst = 0;
+      for (int phase = 0; phase < 66; phase++) begin
+        newcomer = line_address(90 + phase, 44);
+
+        // fewer than 20 hits reach the return path while ret_ready is low, so old is still queued
+        ret_ready_mode = RET_READY_LOW;
+        repeat (20) send(word_request(0, filler));
+        send(word_request(0, old));
+        repeat (125) send(word_request(0, filler));
+        foreach (held[w]) send(word_request(0, held[w]));
+        send(word_request(0, newcomer));
+        wait_cycles(100);
+        while (cycle % 66 != phase) @(negedge clk);
+        ret_ready_mode = RET_READY_HIGH;
+        released = cycle;
+
+        // one beat a cycle until the miss is taken
+        bubbles = 0;
+        while (req_queue.size() > 0 || req_valid) begin
+          @(negedge clk);
+          if (!ret_valid) bubbles++;
+          if (cycle - released > 1000) break;
+        end
+        accepted = cycle;
+        wait_ar(newcomer, released, "last-use limit");
+        read = nth_ar(newcomer, released, 0);
+        wait_drained("last-use limit");
+        if (bubbles != 0) fail($sformatf("last-use limit, phase %0d: %0d cycles without a return beat, so the hits did not pass at one a cycle", phase, bubbles));
+        if (read.cycle >= 0) begin
+          if (read.cycle - accepted > worst) worst = int'(read.cycle - accepted);
+          if (read.cycle - accepted > 30) fail($sformatf("last-use limit, phase %0d: the miss into set 44 was read %0d cycles after it was taken, so way 3 was still protected", phase, read.cycle - accepted));
+        end
+        old = newcomer;
+      end
+      note($sformatf("last-use limit: the miss was read at most %0d cycles after it was taken", worst));
+
+      // every line of the set is where the case put it
+      for (int w = 0; w < 3; w++) send(word_request(0, held[w]));
+      send(word_request(0, old));
+      released = cycle;
+      wait_drained("last-use limit");
+      for (int w = 0; w < 3; w++) if (ar_count(held[w], released) != 0) fail($sformatf("last-use limit: line %h of way %0d was evicted", held[w], w));
+      if (ar_count(old, released) != 0) fail($sformatf("last-use limit: the last new line %h is not resident", old));
+    endtask
+
   endclass
 
   // ---------------------------------------------------------------------------
