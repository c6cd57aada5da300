diff --git a/design.json b/design.json
index 84248c9..305f7ea 100644
--- a/design.json
+++ b/design.json
@@ -62,10 +62,10 @@
     "plusargs": [
       "+test=workload",
       "+test=partial",
-      "+test=idle",
+      "+test=idle +then=idle_start",
       "+test=reset_core",
-      "+test=reset_reg",
-      "+test=stream",
+      "+test=reset_reg +then=short_reset",
+      "+test=stream +then=release_edge",
       "+test=collide +then=merge",
       "+test=regs",
       "+test=onset +then=settled",
diff --git a/tb/mwf_engine_tb.sv b/tb/mwf_engine_tb.sv
index 175ce15..6bfceae 100644
--- a/tb/mwf_engine_tb.sv
+++ b/tb/mwf_engine_tb.sv
@@ -42,17 +42,19 @@ module mwf_engine_tb;
   localparam logic [31:0] StatusBuffer0 = 32'h08;
   localparam logic [31:0] StatusBuffer1 = 32'h10;
   localparam logic [31:0] StatusPending = 32'h20;
+  localparam logic [31:0] StatusAll = 32'h3f;
   localparam logic [63:0] UnitWord = 64'h0000_0000_0010_0000;
 
   // Runs
-  localparam int Tests = 18;
+  localparam int Tests = 21;
   localparam string TestNames [Tests] = '{
     "workload", "partial", "idle", "reset_core", "reset_reg", "stream", "collide", "regs", "onset", "queue",
-    "loud", "vectors", "idle_after", "settled", "merge", "dropped", "aborted", "gates"
+    "loud", "vectors", "idle_after", "settled", "merge", "dropped", "aborted", "gates", "idle_start",
+    "short_reset", "release_edge"
   };
   localparam int TestCycles [Tests] = '{
     260000, 340000, 30000, 180000, 110000, 120000, 180000, 150000, 180000, 180000, 180000, 240000,
-    140000, 500000, 150000, 300000, 300000, 80000
+    140000, 500000, 150000, 300000, 300000, 80000, 120000, 30000, 60000
   };
 
   string test;
@@ -773,9 +775,8 @@ module mwf_engine_tb;
       tick();
   endtask
 
-  // Release rst_n and return in the cycle whose transfers edge 3 takes
-  task automatic core_reset_release();
-    hold_core_reset();
+  // Release rst_n at once, at least 1 ns away from a clk edge
+  task automatic core_reset_rise();
     core_rise_time = $realtime;
     rst_n = 1'b1;
     core_release_edge = clk_edges;
@@ -783,6 +784,12 @@ module mwf_engine_tb;
     first_taken_edge = -1;
     core_ready_edge = clk_edges + 3;
     reg_ready_core = reg_edges + 3 + int'(near_reg_edge());
+  endtask
+
+  // Release rst_n and return in the cycle whose transfers edge 3 takes
+  task automatic core_reset_release();
+    hold_core_reset();
+    core_reset_rise();
     tick();
     if (smp_ready !== 1'b0)
       fail("smp_ready high before edge 2 after rst_n rises");
@@ -2507,6 +2514,254 @@ module mwf_engine_tb;
       fail($sformatf("%0d unit clock gates watched, expected 4: this test needs the gate monitors", unit_gates));
   endtask
 
+  // Frame starts near an idle start
+
+  // Gaps, in edges, from the beat that completes a frame to the next frame start offered
+  localparam int GapFirst = 3;
+  localparam int GapLast = 7;
+
+  // A frame completes while the block is idle and the next frame start is offered 3 to 7 edges later.
+  // Each gap plays two frames: the first fills buffer 1 while the frame before it runs from buffer 0,
+  // and holds its last beat until the block is idle; the second opens buffer 0 right behind that beat.
+  task automatic test_idle_start();
+    logic [31:0] status;
+    logic [31:0] errors;
+    int steps = GapLast - GapFirst + 1;
+    int frames = 2 * steps + 1;
+    int sets = 0;
+    int base;
+    int first;
+    int second;
+    int complete_edge;
+    int start_edge;
+    load_case("settled");
+    if (frames > case_frames)
+      fail($sformatf("case settled has %0d frames, %0d needed", case_frames, frames));
+    for (int f = 0; f < frames; f++) begin
+      for (int r = 0; r < 4; r++)
+        if (frame_config(f, RegCtrl + 8'(r)) != frame_config(0, RegCtrl + 8'(r)))
+          fail($sformatf("case settled needs one configuration for frames 0 to %0d", frames - 1));
+      if (frame_solved(f))
+        sets++;
+    end
+    start_run();
+    configure();
+    wait_clear();
+    base = update_count;
+    fork
+      begin
+        plan_frame(0, 1'b0, 0);
+        send_plan(0, 0);
+        for (int gap = GapFirst; gap <= GapLast; gap++) begin
+          first = 2 * (gap - GapFirst) + 1;
+          second = first + 1;
+
+          // Fill buffer 1 but for one bin, then wait until the block is idle
+          plan_frame(first, 1'b1, 0);
+          for (int i = 0; i < 63; i++) begin
+            send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(first));
+            if (i == 0)
+              frame_first_edge[first] = sent_edge;
+          end
+          wait_status_low(StatusAll, 2000);
+
+          // Complete the frame, then offer the next frame start from the gap on
+          send_last(first);
+          complete_edge = sent_edge;
+          plan_frame(second, 1'b1, 0);
+          tick(gap - 1);
+          send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(second));
+          frame_first_edge[second] = sent_edge;
+          start_edge = complete_edge + ((gap > BeatCycles) ? gap : BeatCycles);
+          if (sent_edge != start_edge)
+            fail($sformatf("frame %0d start offered %0d edges after a completed frame taken at edge +%0d, expected +%0d",
+                           second, gap, sent_edge - complete_edge, start_edge - complete_edge));
+
+          // Read STATUS while the rest of the frame arrives
+          fork
+            begin
+              for (int i = 1; i < 64; i++)
+                send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(second));
+              frame_last_edge[second] = sent_edge;
+            end
+            register_read(RegStatus, status);
+          join
+          register_read(RegErrors, errors);
+          note($sformatf("frame %0d completed at edge %0d with the block idle, frame %0d started %0d edges later: STATUS %02h, then ERRORS %08h",
+                         first, complete_edge, second, frame_first_edge[second] - complete_edge, status, errors));
+          if (status !== (StatusBusy | StatusBuffer1))
+            fail($sformatf("STATUS %02h with frame %0d running from buffer 1 and frame %0d filling buffer 0, expected %02h",
+                           status, first, second, StatusBusy | StatusBuffer1));
+          if (errors !== 32'h0)
+            fail($sformatf("ERRORS %08h after frame %0d started %0d edges behind a completed frame", errors, second,
+                           frame_first_edge[second] - complete_edge));
+        end
+      end
+      begin
+        for (int s = 0; s < sets; s++) begin
+          wait_updates(base + s + 1);
+          read_set(s, $sformatf("weights of set %0d", s));
+        end
+      end
+    join
+
+    // Check that every frame ran once, in order
+    wait_updated(frames);
+    wait_status_low(StatusAll, 40);
+    if (update_count != base + sets)
+      fail($sformatf("%0d wgt_update pulses for %0d solved frames", update_count - base, sets));
+    register_expect(RegFrames, {16'(sets), 16'(frames)}, "FRAMES after the idle starts");
+    register_expect(RegErrors, 32'h0, "ERRORS after the idle starts");
+    register_expect(RegStatus, 32'h0, "STATUS after the idle starts");
+    expect_configuration("configuration after the idle starts");
+  endtask
+
+  // Short core resets
+
+  localparam int ResetWidths = 11;
+  localparam real ResetWidthStep = 10.0;
+  localparam int ResetLeads = 15;
+  localparam real ResetLeadStep = 10.0;
+
+  // A FORGET write cut by an rst_n pulse of 100 to 200 ns that falls 1 to 141 ns after reg_req rises.
+  // The host lowers reg_req as rst_n rises, so the write is abandoned and FORGET keeps its reset value.
+  task automatic test_short_reset();
+    logic [31:0] data;
+    real lead;
+    real width;
+    int acknowledged = window_acks;
+    int base;
+    start_run();
+    wait_clear();
+    base = update_count;
+    for (int w = 0; w < ResetWidths; w++) begin
+      for (int l = 0; l < ResetLeads; l++) begin
+        width = MinResetWidth + ResetWidthStep * w;
+        lead = 1.0 + ResetLeadStep * l;
+
+        // Raise the write and cut it
+        tick_reg();
+        register_raise(1'b1, RegForget, 32'h0000_0077);
+        #(lead);
+        core_reset_assert();
+        #(width - 0.2);
+
+        // Keep the rise 1 ns away from a clk edge, where the edge count is exact
+        while (near_clk_edge() || $realtime - core_fall_time < MinResetWidth)
+          #0.5;
+        core_reset_rise();
+        register_close(data);
+        register_expect(RegForget, 32'h0000_0053,
+                        $sformatf("FORGET after a write cut by a %0.1f ns rst_n pulse %0.1f ns after reg_req rose",
+                                  core_rise_time - core_fall_time, lead));
+      end
+      note($sformatf("rst_n pulses of %0.0f ns at %0d leads: FORGET at its reset value", width, ResetLeads));
+    end
+    note($sformatf("%0d writes cut by short rst_n pulses, %0d of them acknowledged", ResetWidths * ResetLeads,
+                   window_acks - acknowledged));
+
+    // Check every register and the weights
+    wait_clear();
+    register_expect(RegId, IdValue, "ID after the short resets");
+    register_expect(RegCtrl, 32'h0, "CTRL after the short resets");
+    register_expect(RegForget, 32'h53, "FORGET after the short resets");
+    register_expect(RegLoading, 32'h10, "LOADING after the short resets");
+    register_expect(RegFloor, 32'h100, "FLOOR after the short resets");
+    register_expect(RegStatus, 32'h0, "STATUS after the short resets");
+    register_expect(RegFrames, 32'h0, "FRAMES after the short resets");
+    register_expect(RegErrors, 32'h0, "ERRORS after the short resets");
+    read_set(-1, "weights after the short resets");
+    if (update_count != base)
+      fail("wgt_update without frames");
+  endtask
+
+  // Frame start at a buffer release
+
+  // Edges before and after the release at which a frame start is taken
+  localparam int ReleaseOffsets = 2;
+
+  // A frame start taken around the edge that releases buffer 0, with buffer 1 free and no buffer filling.
+  // A beat taken at the release edge is handled before the release, so its frame takes buffer 1.
+  task automatic test_release_edge();
+    logic [31:0] status;
+    logic [31:0] errors;
+    logic [31:0] expected;
+    int release_after;
+    int offset;
+    int target;
+    int base;
+    load_case("partial");
+    if (!frame_config(0, RegCtrl)[0])
+      fail("case partial needs SOLVE_QUARTER set");
+    start_run();
+    configure();
+    wait_clear();
+
+    // Find the release edge: with buffer 1 full, a waiting frame start is taken one edge after it.
+    // Frame 1 follows only once STATUS shows frame 0 running, so that no beat can delay its start.
+    plan_frame(0, 1'b0, 0);
+    send_plan(0, 0);
+    wait_status(StatusBusy, 20);
+    plan_frame(1, 1'b0, 0);
+    send_plan(1, 0);
+    plan_frame(2, 1'b0, 0);
+    send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(2));
+    if (beat_wait <= BeatCycles)
+      fail("frame start taken while buffer 0 was active and buffer 1 full");
+    release_after = sent_edge - 1 - frame_last_edge[0];
+    note($sformatf("buffer 0 released %0d edges after the last beat of its frame", release_after));
+
+    // Start frame 1 from two edges before the release to two edges after, then once more at the release
+    for (int step = 0; step <= 2 * ReleaseOffsets + 1; step++) begin
+      offset = (step <= 2 * ReleaseOffsets) ? step - ReleaseOffsets : 0;
+      core_reset_assert();
+      core_reset_release();
+      configure();
+      wait_clear();
+      base = update_count;
+      plan_frame(0, 1'b0, 0);
+      send_plan(0, 0);
+
+      // Offer the frame start at its edge and send the rest of the frame
+      target = frame_last_edge[0] + release_after + offset;
+      plan_frame(1, 1'b1, 0);
+      while (clk_edges + 1 < target)
+        tick();
+      send_beat(plan[0].data, plan[0].bin, 1'b1, case_voice_of(1));
+      frame_first_edge[1] = sent_edge;
+      if (sent_edge != target)
+        fail($sformatf("frame 1 start taken %0d edges from the release, expected %0d", sent_edge - target + offset,
+                       offset));
+      for (int i = 1; i < 64; i++)
+        send_beat(plan[i].data, plan[i].bin, plan[i].start, case_voice_of(1));
+      frame_last_edge[1] = sent_edge;
+
+      // Check which buffer holds frame 1 while frame 0 solves
+      expected = StatusBusy | StatusSolving | ((offset <= 0) ? StatusBuffer1 : StatusBuffer0);
+      register_read(RegStatus, status);
+      register_read(RegErrors, errors);
+      note($sformatf("frame 1 started %0d edges from the release of buffer 0: STATUS %02h, ERRORS %08h", offset,
+                     status, errors));
+      if ((status & ~StatusPending) !== expected)
+        fail($sformatf("STATUS %02h with frame 1 started %0d edges from the release of buffer 0, expected %02h",
+                       status, offset, expected));
+      if (errors !== 32'h0)
+        fail($sformatf("ERRORS %08h with frame 1 started %0d edges from the release of buffer 0", errors, offset));
+    end
+
+    // Run the last start to the end
+    wait_updates(base + 1);
+    read_set(0, "weights after frame 0");
+    wait_updated(2);
+    wait_status_low(StatusAll, 40);
+    if (update_count != base + 1)
+      fail($sformatf("%0d wgt_update pulses for one solved frame", update_count - base));
+    register_expect(RegFrames, 32'h0001_0002, "FRAMES after a frame start at the release");
+    register_expect(RegErrors, 32'h0, "ERRORS after a frame start at the release");
+    register_expect(RegStatus, 32'h0, "STATUS after a frame start at the release");
+    expect_configuration("configuration after a frame start at the release");
+  endtask
+
   // Watchdog
   initial begin : watchdog
     int limit;
@@ -2545,7 +2800,8 @@ module mwf_engine_tb;
       "queue": test_queue();
       "loud": test_loud();
       "vectors": test_vectors();
-      "idle_after", "settled", "merge", "dropped", "aborted", "gates": begin
+      "idle_after", "settled", "merge", "dropped", "aborted", "gates", "idle_start", "short_reset",
+      "release_edge": begin
         later_running = 1'b1;
         wait (!later_running);
       end
@@ -2566,6 +2822,9 @@ module mwf_engine_tb;
         "merge": test_merge();
         "dropped": test_dropped();
         "aborted": test_aborted();
+        "idle_start": test_idle_start();
+        "short_reset": test_short_reset();
+        "release_edge": test_release_edge();
         default: test_gates();
       endcase
       later_running = 1'b0;
