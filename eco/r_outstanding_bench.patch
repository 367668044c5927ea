diff -ruN a/tb/vaf_tb.sv b/tb/vaf_tb.sv
--- a/tb/vaf_tb.sv	2026-12-22 21:23:03.602935296 +0000
+++ b/tb/vaf_tb.sv	2026-12-22 21:23:03.608425963 +0000
@@ -1604,6 +1604,155 @@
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
     task test_strides();
       descriptor_t descs [8];
       logic [39:0] region;
@@ -1663,6 +1812,7 @@
       probe_error_case();
       error_wait_case();
       unknown_rid_case();
+      early_rid_case();
 
       check_lookup_counters("strides");
       check_error_register("strides");
