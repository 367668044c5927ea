diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-22 20:24:15.983005850 +0000
+++ b/tb/vaf_tb.sv	2026-12-22 20:30:29.944935385 +0000
@@ -2075,6 +2075,129 @@
       end
     endtask
 
+    // A core reset cuts one write of 1 to CTRL (which holds 0) or one COMMIT of a fresh
+    // descriptor to stream 3. rst_n falls and rises at the given clk cycles, counted from the
+    // cycle in which psel rises, so a negative cycle lies before the access. The access must
+    // either answer pslverr and leave the register as the reset left it, or complete and take
+    // effect. Only an access that completed before the reset ended may lose its effect to it.
+    // A reset that holds from the setup phase until after the second access cycle always
+    // refuses the access, and an access that starts after rst_n has risen always completes.
+    task cut_access(bit to_commit, int fall, int rise, inout int refused, inout int completed);
+      descriptor_t fresh;
+      logic [31:0] words [4];
+      logic [31:0] unused;
+      bit          error;
+      int          wait_states;
+      bit          aborted;
+      bit          timed_out;
+      longint      started;
+      longint      risen;
+      longint      answered;
+      bit          took;
+      bit          kept;
+      string       what;
+
+      what = $sformatf("CTRL write with rst_n low from cycle %0d to %0d of the access", fall, rise);
+      if (to_commit) begin
+        what = $sformatf("COMMIT with rst_n low from cycle %0d to %0d of the access", fall, rise);
+        fresh = make_desc(40'h06_0030_0000 + 40'(refused + completed) * 40'h100, 20, 8, 0);
+        stage(fresh);
+      end
+
+      if (fall < 0) begin
+        @(negedge clk);
+        rst_n_level = 1'b0;
+        wait_cycles(rise < 0 ? rise - fall : -fall);
+        if (rise < 0) begin
+          rst_n_level = 1'b1;
+          wait_cycles(-rise);
+        end
+      end
+      fork
+        begin
+          apb.access(1'b1, to_commit ? REG_COMMIT : REG_CTRL, to_commit ? 32'd3 : 32'd1, unused, error, wait_states, aborted, timed_out);
+          answered = cycle;
+        end
+      join_none
+      wait (master_psel === 1'b1);
+      started = cycle;
+      if (fall >= 0) begin
+        while (cycle < started + fall) @(negedge clk);
+        rst_n_level = 1'b0;
+      end
+      if (rise >= 0) begin
+        while (cycle < started + rise) @(negedge clk);
+        rst_n_level = 1'b1;
+      end
+      risen = started + rise;
+      wait fork;
+      wait_cycles(40);
+
+      // what the register holds now
+      if (to_commit) begin
+        for (int w = 0; w < 4; w++) read_register(REG_DESC + 12'(48 + 4 * w), words[w]);
+        took = 1'b1;
+        kept = 1'b1;
+        for (int w = 0; w < 4; w++) begin
+          if ((words[w] & DESC_MASK[w]) != (desc_word(fresh, w) & DESC_MASK[w])) took = 1'b0;
+          if ((words[w] & DESC_MASK[w]) != 32'd0) kept = 1'b0;
+        end
+        if (!took && !kept) fail($sformatf("%s: DESC[3] = %08h %08h %08h %08h", what, words[0], words[1], words[2], words[3]));
+      end else begin
+        read_register(REG_CTRL, words[0]);
+        took = words[0][0];
+      end
+
+      if (timed_out) begin
+        fail($sformatf("%s: the access got no pready", what));
+      end else if (aborted) begin
+        fail($sformatf("%s: the access was aborted", what));
+      end else if (error) begin
+        refused++;
+        if (took) fail($sformatf("%s: the access answered pslverr and took effect", what));
+        if (rise <= 0) fail($sformatf("%s: the access started after the reset and answered pslverr", what));
+      end else begin
+        completed++;
+        if (!took && answered > risen + 20) fail($sformatf("%s: the access completed %0d cycles after rst_n rose without its effect", what, answered - risen));
+        if (fall <= 2 && rise >= 15) fail($sformatf("%s: the reset overlapped the request, but the access completed without pslverr", what));
+      end
+
+      // put the block back
+      if (to_commit && took) begin
+        desc_now[3] = fresh;
+        generation_now[3] = ++generation_count;
+      end
+      if (!to_commit && took) write_register(REG_CTRL, 32'h0);
+    endtask
+
+    task core_reset_in_register_access();
+      int refused;
+      int completed;
+
+      begin_case("rst_n in the middle of CTRL writes and commits");
+      refused = 0;
+      completed = 0;
+      write_register(REG_CTRL, 32'h0);
+
+      // from the setup phase, over lengths around seven pclk cycles
+      for (int length = 8; length <= 44; length += 3) cut_access(1'b0, 0, length, refused, completed);
+      cut_access(1'b1, 0, 12, refused, completed);
+      cut_access(1'b1, 0, 36, refused, completed);
+
+      // rst_n falling later in the access
+      for (int fall = 1; fall <= 20; fall++) cut_access(1'b0, fall, fall + 36, refused, completed);
+      cut_access(1'b1, 6, 42, refused, completed);
+
+      // the access starting inside the reset, and just after it
+      for (int rise = 30; rise >= -5; rise--) cut_access(1'b0, rise - 40, rise, refused, completed);
+      cut_access(1'b1, -20, 10, refused, completed);
+      cut_access(1'b1, -40, -2, refused, completed);
+
+      note($sformatf("rst_n in register accesses: %0d answered pslverr, %0d completed", refused, completed));
+      expect_register(REG_CTRL, 32'h0, 32'h1, "after the cut accesses");
+      for (int s = 0; s < 8; s++) expect_descriptor(s, desc_now[s]);
+    endtask
+
     task test_resets();
       descriptor_t kept;
       descriptor_t old_desc;
@@ -2254,6 +2377,7 @@
       expect_idle_status("resets");
 
       prefetch_off_core_reset();
+      core_reset_in_register_access();
     endtask
 
     // ---------------------------------------------------------------------------
