Release 1.3: a SCENE_RATIO of 0 turns scene-cut detection off, and the ID register reads version 2.
The RTL, testbench and X-check changes, applied by make to a copy of the sources (make eco-sources).

diff --git a/rtl/lka_ahb_regs.v b/rtl/lka_ahb_regs.v
index 05e34ec..12ea120 100644
--- a/rtl/lka_ahb_regs.v
+++ b/rtl/lka_ahb_regs.v
@@ -81,7 +81,7 @@ module lka_ahb_regs #(
   localparam [1:0] CFG_REQ   = 2'd1;
   localparam [1:0] CFG_DRAIN = 2'd2;
 
-  localparam [31:0] ID_VALUE = {16'h4C4B, 8'd1, LANES[7:0]};
+  localparam [31:0] ID_VALUE = {16'h4C4B, 8'd2, LANES[7:0]};
 
   // Synchronise the core side's levels
   wire cfg_ack_seen;
diff --git a/rtl/lka_cost_unit.v b/rtl/lka_cost_unit.v
index 559438e..7009c5a 100644
--- a/rtl/lka_cost_unit.v
+++ b/rtl/lka_cost_unit.v
@@ -386,7 +386,7 @@ module lka_cost_unit (
         next_frame <= ctx_wdata[15:0];
       end
       if (end_state == END_DECIDE) begin
-        frame_cut <= chunk_greater[2] | (chunk_equal[2] & (chunk_greater[1] | (chunk_equal[1] & chunk_greater[0])));
+        frame_cut <= (act_ratio != 16'd0) & (chunk_greater[2] | (chunk_equal[2] & (chunk_greater[1] | (chunk_equal[1] & chunk_greater[0]))));
       end
     end
   end
@@ -498,4 +498,13 @@ module lka_cost_unit (
     end
   end
 
+  // Check that no frame starts between a frame's last costs and its store
+  // The cut decision reads act_ratio again, 21 cycles after the multiplier took it.
+  always @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(frame_start && (cost_last || min_last || term_last || sum_high_last || sum_saturate_last || sums_last
+                                || end_state != END_IDLE)));
+    end
+  end
+
 endmodule
diff --git a/tb/lka_model_pkg.sv b/tb/lka_model_pkg.sv
index 97b8400..028a50b 100644
--- a/tb/lka_model_pkg.sv
+++ b/tb/lka_model_pkg.sv
@@ -82,6 +82,7 @@ package lka_model_pkg;
   function automatic bit is_scene_cut(bit [31:0] forward1_sum, bit [31:0] intra_sum, bit [15:0] ratio);
     bit [47:0] inter;
     bit [47:0] limit;
+    if (ratio == 16'd0) return 1'b0;
     inter = {8'd0, forward1_sum, 8'd0};
     limit = 48'(intra_sum) * 48'(ratio);
     return inter > limit;
diff --git a/tb/lka_suite_pkg.sv b/tb/lka_suite_pkg.sv
index ef624de..912b218 100644
--- a/tb/lka_suite_pkg.sv
+++ b/tb/lka_suite_pkg.sv
@@ -560,7 +560,7 @@ package lka_suite_pkg;
         transfers.push_back(transfer(0, REG_ID));
         transfers.push_back(transfer(0, REG_IRQ_STATUS));
         access(transfers, bus.random.chance(50));
-        if (!transfers[1].lost && !transfers[1].error && transfers[1].read_data[31:8] !== 24'h4C4B01) begin
+        if (!transfers[1].lost && !transfers[1].error && transfers[1].read_data[31:8] !== 24'h4C4B02) begin
           report_error($sformatf("ID read 0x%08h", transfers[1].read_data));
         end
         repeat (bus.random.range(0, 20)) @(hclk_edge);
@@ -738,8 +738,12 @@ package lka_suite_pkg;
       void'(check_decision_rules("S"));
     endtask
 
+    // FRAME records against a commit, in clk cycles from the hclk edge of the COMMIT write
+    localparam int COMMIT_FIRST_OFFSET = 6;
+    localparam int COMMIT_OFFSETS = 18;
+
     function bit cut_at_ratio(longint unsigned forward, longint unsigned intra, longint unsigned ratio);
-      return (forward << 8) > intra * ratio;
+      return ratio != 0 && (forward << 8) > intra * ratio;
     endfunction
 
     task test_scenecut();
@@ -878,6 +882,183 @@ package lka_suite_pkg;
         wait_drained(200000);
         flush_stream(w, set);
       end
+
+      test_ratio_zero();
+    endtask
+
+    // Stream with scene cuts at frames 3 and 6
+    function lka_stream cut_stream(string name, int count);
+      lka_stream s;
+      lka_scene scene;
+      s = new(name, 4, 2);
+      scene = new(4, 2, 32'(seed * 47));
+      scene.motion_x = 1;
+      scene.motion_y = 1;
+      for (int t = 0; t < count; t++) begin
+        if (t == 3) scene.cut(32'(seed * 53), 1);
+        if (t == 6) scene.cut(32'(seed * 79), 1);
+        s.fill_scene(scene, 1);
+      end
+      return s;
+    endfunction
+
+    // Check each frame record's cut bit against its own sums and the ratio it ran with
+    function int check_cut_bits(string stream, int ratios[$]);
+      int cuts;
+      cuts = 0;
+      foreach (sink.received[i]) begin
+        entry_t e;
+        int t;
+        bit want;
+        if (sink.received[i].stream != stream || sink.received[i].kind != RESULT_FRAME) continue;
+        e = sink.received[i].first;
+        t = sink.received[i].frame;
+        want = cut_at_ratio(e[95:64], e[63:32], longint'(ratios[t]));
+        if (e[4] != want) report_error($sformatf("stream %s frame %0d: scene cut %0b at ratio 0x%04h, expected %0b", stream, t, e[4], ratios[t], want));
+        if (e[4]) cuts++;
+      end
+      return cuts;
+    endfunction
+
+    task test_ratio_zero();
+      lka_stream z;
+      lka_stream y;
+      lka_stream r;
+      lka_stream q;
+      lka_model scratch;
+      config_set_t set;
+      config_set_t sets[2];
+      int ratios[$];
+      int real_cuts;
+      int intra_anchors;
+      int index;
+      string outcomes;
+      bit seen_old;
+      bit seen_new;
+
+      // Find the real cuts of the stream at the reset ratio
+      z = cut_stream("Z", 8);
+      scratch = new();
+      scratch.width_blocks = 4;
+      scratch.height_blocks = 2;
+      scratch.ratio = 'h200;
+      real_cuts = 0;
+      for (int t = 0; t < 8; t++) begin
+        lka_frame references[5];
+        int first_entry;
+        for (int role = 0; role < 5; role++) references[role] = z.reference(t, role);
+        first_entry = scratch.expected.size();
+        scratch.process_frame(z.frames[t], references[0], references[1], references[2], references[3], references[4], t == 0);
+        if (t > 0 && scratch.expected[first_entry + 8][4]) real_cuts++;
+        else if (t == 3 || t == 6) report_error($sformatf("frame %0d of the cut stream is no scene cut at ratio 0x0200", t));
+      end
+      note($sformatf("cut stream: %0d cuts at ratio 0x0200", real_cuts));
+
+      // Run it at ratio 0: no cut in the records, and only frame 0 an I anchor
+      active = z;
+      set = make_set(4, 2, 4, 'h0000);
+      apply_set(set);
+      ratios.delete();
+      for (int t = 0; t < 8; t++) begin
+        run_frame(z, t, t == 0, null, 0);
+        ratios.push_back(set.ratio);
+      end
+      wait_drained(200000);
+      flush_stream(z, set);
+      if (check_cut_bits("Z", ratios) != 0) report_error("a scene cut was reported at ratio 0");
+      void'(check_decision_rules("Z"));
+      intra_anchors = 0;
+      foreach (sink.received[i]) begin
+        if (sink.received[i].stream == "Z" && sink.received[i].kind == RESULT_DECISION && decision_intra(sink.received[i].first)) intra_anchors++;
+      end
+      if (intra_anchors != 1) report_error($sformatf("%0d I anchors at ratio 0, expected only the first frame", intra_anchors));
+      note($sformatf("ratio 0: no cut among %0d real cuts, %0d I anchor", real_cuts, intra_anchors));
+
+      // Run the same frames at ratio 0x0001, which still cuts
+      y = cut_stream("Y", 8);
+      active = y;
+      set = make_set(4, 2, 4, 'h0001);
+      apply_set(set);
+      for (int t = 0; t < 8; t++) run_frame(y, t, t == 0, null, 0);
+      wait_drained(200000);
+      flush_stream(y, set);
+      ratios.delete();
+      for (int t = 0; t < 8; t++) ratios.push_back(set.ratio);
+      real_cuts = check_cut_bits("Y", ratios);
+      foreach (sink.received[i]) begin
+        if (sink.received[i].stream == "Y" && sink.received[i].kind == RESULT_FRAME && (sink.received[i].frame == 3 || sink.received[i].frame == 6)
+            && !sink.received[i].first[4]) report_error($sformatf("frame %0d is no scene cut at ratio 0x0001", sink.received[i].frame));
+      end
+      void'(check_decision_rules("Y"));
+      note($sformatf("ratio 0x0001: %0d cuts", real_cuts));
+
+      // Change the ratio by a commit during each frame, 0 and 0x0001 in turn
+      r = cut_stream("R", 8);
+      active = r;
+      set = make_set(4, 2, 4, 'h0000);
+      apply_set(set);
+      ratios.delete();
+      for (int t = 0; t < 8; t++) begin
+        ratios.push_back(set.ratio);
+        fork
+          run_frame(r, t, t == 0, null, 0);
+          if (t + 1 < 8) begin
+            repeat (500) @(clk_edge);
+            set.ratio = (t % 2 == 0) ? 'h0001 : 'h0000;
+            apply_set(set);
+          end
+        join
+      end
+      wait_drained(200000);
+      flush_stream(r, set);
+      real_cuts = check_cut_bits("R", ratios);
+      if (real_cuts == 0) report_error("no scene cut at ratio 0x0001 between frames at ratio 0");
+      void'(check_decision_rules("R"));
+      note($sformatf("ratio changed during each frame: %0d cuts, all at ratio 0x0001", real_cuts));
+
+      // Commit one clk cycle later each time against a FRAME record
+      // Every frame runs with one whole set, and the frame after it with the new one.
+      sets[0] = make_set(4, 2, 4, 'h0000);
+      sets[1] = make_set(4, 2, 4, 'h0001);
+      q = motion_stream("Q", 4, 2, 2 * COMMIT_OFFSETS + 1, 32'(seed * 61), -1, 0);
+      active = q;
+      apply_set(sets[0]);
+      run_frame(q, 0, 1, null, 0);
+      wait_drained(200000);
+      index = 1;
+      outcomes = "";
+      seen_old = 0;
+      seen_new = 0;
+      for (int k = 0; k < COMMIT_OFFSETS; k++) begin
+        config_set_t previous;
+        config_set_t next;
+        int which;
+        previous = core_pending;
+        next = same_set(previous, sets[0]) ? sets[1] : sets[0];
+        write_set(next);
+        wait_core_idle();
+        fork
+          write_ok(REG_CONTROL, CONTROL_COMMIT);
+          begin
+            @(hclk_fall);
+            repeat (COMMIT_FIRST_OFFSET + k) @(clk_edge);
+            identify_set(q, index, next, previous, 1, which);
+          end
+        join
+        index++;
+        outcomes = {outcomes, choose(which == 0, " new", " old")};
+        if (which == 0) seen_new = 1;
+        else seen_old = 1;
+        wait_config_done();
+        core_pending = next;
+        run_frame(q, index, 0, null, 0);
+        index++;
+        wait_drained(200000);
+      end
+      note($sformatf("set of a frame whose FRAME record came %0d to %0d clk cycles after COMMIT:%s", COMMIT_FIRST_OFFSET,
+                     COMMIT_FIRST_OFFSET + COMMIT_OFFSETS - 1, outcomes));
+      if (!seen_old || !seen_new) report_error("the commits did not reach both sides of the FRAME record");
+      flush_stream(q, core_pending);
     endtask
 
     task test_sizes();
@@ -1294,7 +1475,7 @@ package lka_suite_pkg;
 
       // Register map
       read_ok(REG_ID, data);
-      if (data[31:8] !== 24'h4C4B01 || !(data[7:0] inside {8'd4, 8'd6, 8'd8, 8'd10})) report_error($sformatf("ID 0x%08h", data));
+      if (data[31:8] !== 24'h4C4B02 || !(data[7:0] inside {8'd4, 8'd6, 8'd8, 8'd10})) report_error($sformatf("ID 0x%08h", data));
       note($sformatf("ID 0x%08h, %0d lanes", data, data[7:0]));
       read_expect(REG_FRAME_SIZE, RESET_FRAME_SIZE, "FRAME_SIZE");
       read_expect(REG_LAMBDA, 32'h4, "LAMBDA");
@@ -1754,6 +1935,25 @@ package lka_suite_pkg;
       run_search(v, "fifteen and a frame", sums, flags, 4'd11, 16'd500, 1, decisions);
       if (decisions.size() == 0 || decision_flush(decisions[0])) report_error("a sixteenth frame did not start a search");
 
+      // A loaded cut stays a cut under ratio 0, beside a real frame that cannot cut
+      apply_set(make_set(4, 2, 4, 'h0000));
+      sums.delete();
+      flags.delete();
+      for (int p = 0; p < 15; p++) begin
+        make_sums(sums, random.range(20000, 40000), random.range(1000, 3000), random.range(2000, 4000), random.range(3000, 5000),
+                  random.range(4000, 6000), random.range(500, 1500), random.range(800, 2000), random.range(1000, 2500));
+        flags.push_back(p == 6 ? 2'b01 : 2'b00);
+      end
+      run_search(v, "cut loaded under ratio 0", sums, flags, 4'd3, 16'd900, 2, decisions);
+      begin
+        bit anchored;
+        anchored = 0;
+        foreach (decisions[i]) begin
+          if (decision_frame(decisions[i]) + decision_length(decisions[i]) - 1 == 906 && decision_intra(decisions[i])) anchored = 1;
+        end
+        if (!anchored) report_error("the cut loaded under ratio 0 is not an I anchor");
+      end
+
       // Whole matrix as the core holds it
       begin
         ahb_transfer_t transfers[$];
diff --git a/tb/model_selftest.sv b/tb/model_selftest.sv
index 8dda0ba..3f3195d 100644
--- a/tb/model_selftest.sv
+++ b/tb/model_selftest.sv
@@ -479,18 +479,19 @@ module model_selftest;
     // Sums are intra 1024 and forward 256, so 0x40 is exactly on the threshold
     cur = flat_frame(4, 2, 160);
     previous = flat_frame(4, 2, 161);
-    for (int side = 0; side < 2; side++) begin
+    // Ratio 0 would be far below the threshold, but turns the cut off
+    for (int side = 0; side < 3; side++) begin
       ok = 1'b1;
       model = new();
       model.width_blocks = 4;
       model.height_blocks = 2;
-      model.ratio = (side == 0) ? 'h40 : 'h3F;
+      model.ratio = (side == 0) ? 'h40 : (side == 1) ? 'h3F : 'h0;
       model.head = 4'd5;
       model.frame_number = 16'd700;
       model.process_frame(cur, previous, previous, previous, previous, previous, 1'b0);
       record = '0;
       record[3:0] = 4'd2;
-      record[4] = side[0];
+      record[4] = (side == 1);
       record[31:16] = 16'd700;
       for (int k = 0; k < 9; k++) begin
         record[32 + 32 * k +: 32] = 32'(sums[k]);
@@ -500,11 +501,11 @@ module model_selftest;
       ok &= check_entry("frame record high", model.expected[9], record[511:256]);
       for (int k = 0; k < 16; k++) begin
         ok &= check($sformatf("slot 5 word %0d", k), int'(model.matrix[5 * 16 + k]),
-                    (k < 9) ? int'(sums[k]) : (k == 9) ? 700 + side * 'h10000 : 0);
+                    (k < 9) ? int'(sums[k]) : (k == 9) ? 700 + ((side == 1) ? 'h10000 : 0) : 0);
       end
       ok &= check("valid", int'(model.valid), 'h20);
       ok &= check("next frame number", int'(model.frame_number), 701);
-      report((side == 0) ? "no scene cut at the threshold" : "scene cut below the threshold", ok);
+      report((side == 0) ? "no scene cut at the threshold" : (side == 1) ? "scene cut below the threshold" : "no scene cut at ratio 0", ok);
     end
 
     // Compare on 48 bits
@@ -514,6 +515,14 @@ module model_selftest;
     ok &= check("carry out of 32 bits", int'(is_scene_cut(32'h0100_0000, 32'h0001_0000, 16'hFFFF)), 1);
     ok &= check("equal at 0xFFFF", int'(is_scene_cut(32'h00FF_FF00, 32'h0001_0000, 16'hFFFF)), 0);
     report("scene cut compare on 48 bits", ok);
+
+    // Ratio 0 turns the cut off, 0x0001 does not
+    ok = 1'b1;
+    ok &= check("ratio 0, forward above intra", int'(is_scene_cut(32'hFFFF_FFFF, 32'h0000_0001, 16'h0000)), 0);
+    ok &= check("ratio 0, intra 0", int'(is_scene_cut(32'h0000_0001, 32'h0000_0000, 16'h0000)), 0);
+    ok &= check("ratio 0x0001, just above", int'(is_scene_cut(32'h0000_0001, 32'h0000_00FF, 16'h0001)), 1);
+    ok &= check("ratio 0x0001, equal", int'(is_scene_cut(32'h0000_0001, 32'h0000_0100, 16'h0001)), 0);
+    report("scene cut off at ratio 0", ok);
   endtask
 
   task automatic test_viterbi_tie();
diff --git a/tests/xcheck_tb.sv b/tests/xcheck_tb.sv
index 02e4640..4e99e21 100644
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -9,7 +9,7 @@ module xcheck_tb;
   localparam int CHECK_CYCLES = 400;
   localparam int READ_TIMEOUT = 32;
   localparam int REPORT_LIMIT = 10;
-  localparam logic [31:0] ID_VALUE = 32'h4C4B_0108;
+  localparam logic [31:0] ID_VALUE = 32'h4C4B_0208;
 
   // Clocks and resets
   // The resets start unknown, so the first drive low is a falling edge for the synchronisers.
