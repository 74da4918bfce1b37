--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=wrap",
       "+test=passes",
       "+test=workload",
-      "+test=starts"
+      "+test=starts",
+      "+test=late"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/rau_tb.sv
+++ b/tb/rau_tb.sv
@@ -125,6 +125,7 @@
   int             host_in_stall;
   longint         beats_taken;     // since reset
   longint         q_taken_edge;
+  longint         shard_taken_edge; // edge at which the latest shard's last beat was taken
   longint         shard_edges[$];  // edge of each shard's 256th beat, since reset
   longint         ready_edges[$];  // first edge with host_in_ready high after each of them
 
@@ -149,6 +150,24 @@
   endclass
   pass_result     expected_results[$];
 
+  // Late framing errors between passes and the status beats that may report them
+  typedef enum int {
+    BETWEEN_NEAR_DRAIN,                 // around a drain start
+    BETWEEN_HELD_STATUS,                // status beat held on host_out
+    LATE_POINTS
+  } late_point_t;
+
+  typedef struct {
+    int          pass;       // first pass whose status beat may carry it
+    longint      sent;       // edge at which its flit was queued
+    bit          reported;
+    late_point_t point;
+  } free_report_t;
+  free_report_t   free_reports[$];
+  int             first_reports[LATE_POINTS];   // reported in the first beat that may carry it
+  int             second_reports[LATE_POINTS];
+  longint         status_shown[int];            // edge at which a pass's status beat showed on host_out
+
   // Ring-in observations
   longint         tile_start_edges[$];
   longint         timed_edges[$];
@@ -323,6 +342,7 @@
         q_taken_edge = edge_count;
         if (beats_taken % 256 == 0) begin
           shard_edges.push_back(edge_count);
+          shard_taken_edge = edge_count;
         end
       end
       if (q_beats.size() != 0 && !(host_in_stall != 0 && random.chance(host_in_stall))) begin
@@ -339,6 +359,9 @@
           fail("host_out_valid fell or host_out_data changed before the beat was taken");
         end
       end
+      if (host_out_valid === 1'b1 && !reset_now && !host_out_pending && result_count == 0) begin
+        status_shown[passes_checked] = edge_count;
+      end
       host_out_pending = 0;
       if (host_out_valid === 1'b1 && !reset_now) begin
         if (host_out_ready) begin
@@ -401,8 +424,8 @@
   // RESULTS
   function automatic string beat_text(int index, logic [127:0] beat);
     if (index == 0) begin
-      return $sformatf("status valid %0d framing %0d config %0d empty %0d steps %0d pass %0d",
-                       beat[0], beat[1], beat[2], beat[3], beat[31:16], beat[63:48]);
+      return $sformatf("status valid %0d framing %0d config %0d empty %0d late %0d steps %0d pass %0d",
+                       beat[0], beat[1], beat[2], beat[3], beat[4], beat[31:16], beat[63:48]);
     end
     if (index <= 512) begin
       return $sformatf("query %0d dims %0d-%0d", (index - 1) / 8, 8 * ((index - 1) % 8),
@@ -427,6 +450,41 @@
       return;
     end
     expected = expected_results.pop_front();
+
+    // A late error found between a drain start and the taking of its status
+    // beat is reported by that beat or by the next one, and by exactly one.
+    for (int i = free_reports.size() - 1; i >= 0; i--) begin
+      if (free_reports[i].pass == passes_checked) begin
+        if (expected.beats[0][4]) begin
+          fail($sformatf("pass %0d: a free late error report falls on a beat that already reports one",
+                         passes_checked));
+        end else if (result_beats[0][4]) begin
+          free_reports[i].reported = 1;
+          expected.beats[0][4] = 1;
+        end
+        if (free_reports[i].reported) begin
+          first_reports[free_reports[i].point]++;
+          note($sformatf("late error queued at edge %0d reported in pass %0d", free_reports[i].sent,
+                         passes_checked));
+        end
+      end else if (free_reports[i].pass + 1 == passes_checked) begin
+        if (!free_reports[i].reported) begin
+          if (expected.beats[0][4]) begin
+            fail($sformatf("pass %0d: a free late error report falls on a beat that already reports one",
+                           passes_checked));
+          end else if (!result_beats[0][4]) begin
+            fail($sformatf("pass %0d: late error queued at edge %0d reported by no status beat",
+                           passes_checked, free_reports[i].sent));
+          end else begin
+            second_reports[free_reports[i].point]++;
+            expected.beats[0][4] = 1;
+            note($sformatf("late error queued at edge %0d reported in pass %0d", free_reports[i].sent,
+                           passes_checked));
+          end
+        end
+        free_reports.delete(i);
+      end
+    end
     shown = 0;
     wrong = 0;
     for (int i = 0; i < 529; i++) begin
@@ -841,6 +899,7 @@
     next_config_present = 0;
     release_at_start = 0;
     passes_expected = passes_checked;
+    free_reports.delete();
     q_beats.delete();
     sender.marks_sent = 0;
     foreach (sender.pending[i]) begin
@@ -921,6 +980,9 @@
     if (expected_results.size() != 0 || result_count != 0) begin
       fail($sformatf("%0d passes and %0d beats left over", expected_results.size(), result_count));
     end
+    if (free_reports.size() != 0) begin
+      fail($sformatf("%0d late errors without the status beats that may report them", free_reports.size()));
+    end
     $display("summary: %0d passes checked, %0d flits forwarded, %0d edges", passes_checked,
              monitor.forwarded, edge_count);
     foreach (fail_kinds[kind]) begin
@@ -1880,6 +1942,7 @@
     start_pass();
     index = passes_expected;
     send_random_tiles(3);
+    model.framing_error_between_passes();
     end_pass();
     lost = sender.pending.size();
     random_shard(3, 9);
@@ -2157,6 +2220,7 @@
       host_out_hold_until = edge_count + 3000;
       push_flit(make_flit(FLIT_KEY, {random.word(3, 9), random.word(3, 9)}));
       note($sformatf("tile flit between passes before the status of pass %0d", closing_index));
+      model.framing_error_between_passes();
     end
     closing_shard = pass_index;
     send_closing_pass();
@@ -2424,6 +2488,7 @@
       push_flit(stray);
       if (between) begin
         note($sformatf("tile flit between passes before the status of pass %0d", index));
+        model.framing_error_between_passes();
         end_pass();
       end else begin
         model.framing_error();
@@ -2460,6 +2525,295 @@
     two_closing_passes();
   endtask
 
+  // LATE FRAMING ERRORS
+  // Both tiles are masked, so the pass drains once it has ended and its
+  // shard is loaded.
+  function automatic model_config_t masked_pass();
+    return make_config(0, 640, 64, 0, 2, 1);
+  endfunction
+
+  // A key flit where the next pass start must come (rule F2)
+  function automatic void send_stray_flit();
+    flit_t flit;
+    flit = make_flit(FLIT_KEY, {random.word(3, 9), random.word(3, 9)});
+    flit.timed = 1;
+    push_flit(flit);
+  endfunction
+
+  task automatic test_late();
+    watchdog_edges = 200000;
+    late_at_drain_start();
+    late_held_status();
+    late_in_pass();
+    late_reset();
+    wait_results(20000);
+    late_outcomes();
+    finish(1000);
+  endtask
+
+  function automatic void late_outcomes();
+    string where[LATE_POINTS];
+    where[BETWEEN_NEAR_DRAIN] = "between passes near a drain start";
+    where[BETWEEN_HELD_STATUS] = "between passes while a status beat is held";
+    for (int point = 0; point < LATE_POINTS; point++) begin
+      $display("late framing outcomes, error %s: %0d in bit 4 of pass N, %0d in bit 4 of pass N+1",
+               where[point], first_reports[point], second_reports[point]);
+    end
+  endfunction
+
+  // The last Q beat of a masked pass is held back until the pass has ended,
+  // so that taking it starts the drain. A tile flit between passes comes at
+  // offsets from that beat. One cycle before it, the error is in this pass's
+  // status. The offsets then grow until a later status beat reports the
+  // error, which first happens for an error in the cycle of the drain start.
+  task automatic late_at_drain_start();
+    int     first;
+    int     first_before;
+    int     second_before;
+    int     last_pass;
+    longint last_arrival;
+    longint limit;
+    longint shard_edge;
+    bit     after_status;
+    after_status = 0;
+    last_pass = -1;
+    first_before = first_reports[BETWEEN_NEAR_DRAIN];
+    second_before = second_reports[BETWEEN_NEAR_DRAIN];
+    for (int offset = -1; offset <= 16 && !after_status; offset++) begin
+      wait_results(20000);
+      if (first_reports[BETWEEN_NEAR_DRAIN] > first_before
+          && second_reports[BETWEEN_NEAR_DRAIN] > second_before) begin
+        note($sformatf("an error %0d cycles after the last Q beat is the first one reported in the next pass",
+                       offset - 1));
+
+        // That error came in the drain start's cycle, so the status beat
+        // of any pass shows this many cycles after such an error.
+        if (last_pass >= 0 && status_shown.exists(last_pass)) begin
+          note($sformatf("status beat of pass %0d on host_out %0d cycles after that error", last_pass,
+                         status_shown[last_pass] - last_arrival));
+        end
+        break;
+      end
+      timed_edges.delete();
+      random_shard(3, 9);
+      for (int i = 0; i < 256; i++) begin
+        model.load_q(i, shard[i]);
+        if (i < 255) begin
+          q_beats.push_back(shard[i]);
+        end
+      end
+      send_config(masked_pass(), 0);
+      start_pass();
+      send_random_tiles(2);
+      if (offset < 0) begin
+        model.framing_error_between_passes();
+      end
+      first = passes_expected;
+      end_pass();
+      wait_ring_idle(5000);
+      limit = edge_count + 2000;
+      while (q_beats.size() != 0 && edge_count < limit) begin
+        next_edge();
+      end
+      wait_edges(20);
+
+      shard_edge = shard_taken_edge;
+      if (offset < 0) begin
+        send_stray_flit();
+        wait_edges(-offset);
+        q_beats.push_back(shard[255]);
+      end else begin
+        q_beats.push_back(shard[255]);
+        wait_edges(offset);
+        after_status = status_seen(first);
+        send_stray_flit();
+        if (after_status) begin
+          model.framing_error_between_passes();
+        end else begin
+          free_reports.push_back('{pass: first, sent: edge_count, reported: 0, point: BETWEEN_NEAR_DRAIN});
+        end
+      end
+      run_pass(masked_pass(), 3, 9);
+
+      limit = edge_count + 100;
+      while ((timed_edges.size() == 0 || shard_taken_edge == shard_edge) && edge_count < limit) begin
+        next_edge();
+      end
+      if (timed_edges.size() == 0 || shard_taken_edge == shard_edge) begin
+        fail("tile flit or last Q beat of a masked pass not taken");
+      end else begin
+        note($sformatf("tile flit between passes in at edge %0d, %0d cycles after the last Q beat",
+                       timed_edges[0], timed_edges[0] - shard_taken_edge));
+        if (offset < 0 && timed_edges[0] >= shard_taken_edge) begin
+          fail("tile flit meant to come before the last Q beat came after it");
+        end
+        last_pass = first;
+        last_arrival = timed_edges[0];
+      end
+    end
+    wait_results(20000);
+    if (!after_status && second_reports[BETWEEN_NEAR_DRAIN] == second_before) begin
+      fail("no tile flit between passes was reported in the next pass");
+    end
+  endtask
+
+  // A tile flit between passes while the status beat waits on host_out: the
+  // held beat must not change, and one status beat must report the error.
+  // The next pass ends a job, and a tile flit after its status beat is
+  // collected by the closing pass.
+  task automatic late_held_status();
+    int     first;
+    int     index;
+    longint limit;
+    wait_results(20000);
+    note("tile flit between passes while the status beat waits on host_out");
+    host_out_hold_until = watchdog_edges;
+    run_pass(masked_pass(), 3, 9);
+    first = passes_expected - 1;
+    limit = edge_count + 5000;
+    while (host_out_valid !== 1'b1 && edge_count < limit) begin
+      next_edge();
+    end
+    if (host_out_valid !== 1'b1) begin
+      fail("no status beat on host_out after a masked pass");
+    end
+    timed_edges.delete();
+    send_stray_flit();
+    free_reports.push_back('{pass: first, sent: edge_count, reported: 0, point: BETWEEN_HELD_STATUS});
+    wait_timed(1, 200);
+    wait_edges(50);
+    if (status_seen(first) || host_out_valid !== 1'b1) begin
+      fail("status beat gone from host_out while host_out_ready was low");
+    end
+    host_out_hold_until = 0;
+
+    note("tile flit between passes after the last pass of a job");
+    random_shard(3, 9);
+    load_shard();
+    send_config(make_config(2500, 2437, 200, 0, 3, 1), 0);
+    start_pass();
+    index = passes_expected;
+    send_random_tiles(3);
+    end_pass();
+    wait_status(index, 40000);
+    send_stray_flit();
+    model.framing_error_between_passes();
+
+    note("closing pass: no configuration");
+    random_shard(3, 9);
+    load_shard();
+    start_pass();
+    send_random_tiles(1);
+    end_pass();
+    wait_results(40000);
+  endtask
+
+  // FRAMING ERRORS INSIDE A PASS
+  // Pass N computes one step and masks its second tile, which is held back
+  // until the step has long finished, then sent with its first flit lost.
+  // The value flit that comes first is a framing error where a tile start
+  // must come. The drain waits for the pass's end, so no status beat of N
+  // shows before the error, and bit 1 of N reports it, never bit 4.
+  task automatic late_in_pass();
+    int     index;
+    longint tile_edge;
+
+    note("framing error in pass N after its computed step, host_out_ready low");
+    start_step_pass(2600, index, tile_edge);
+    host_out_hold_until = watchdog_edges;
+    send_late_tile(index, tile_edge);
+    wait_edges(50);
+    if (!status_shown.exists(index) || status_seen(index) || host_out_valid !== 1'b1) begin
+      fail($sformatf("status beat of pass %0d not held on host_out while host_out_ready was low", index));
+    end
+    host_out_hold_until = 0;
+
+    note("framing error in pass N after its computed step");
+    start_step_pass(2700, index, tile_edge);
+    send_late_tile(index, tile_edge);
+    wait_status(index, 5000);
+  endtask
+
+  // Pass N with one computed step. Its tile follows the whole shard, so
+  // that the step starts when the tile is in.
+  task automatic start_step_pass(int query_base, output int index, output longint tile_edge);
+    longint limit;
+    wait_results(40000);
+    timed_edges.delete();
+    random_shard(3, 9);
+    load_shard();
+    send_config(single_step(query_base), 0);
+    start_pass();
+    index = passes_expected;
+    limit = edge_count + 2000;
+    while (q_beats.size() != 0 && edge_count < limit) begin
+      next_edge();
+    end
+    random_tile(3, 9);
+    send_tile();
+    sender.pending[sender.pending.size() - 1].timed = 1;
+    wait_timed(1, 2000);
+    tile_edge = timed_edges.size() != 0 ? timed_edges[0] : -1;
+    note($sformatf("computed tile of pass %0d in at edge %0d", index, tile_edge));
+  endtask
+
+  // A step time and more after the computed tile, the masked tile of pass N
+  // without its first flit, and the end of N
+  task automatic send_late_tile(int index, longint tile_edge);
+    int     position;
+    longint arrival;
+    while (edge_count < tile_edge + 262144 / LANES + 4000 && !status_shown.exists(index)) begin
+      next_edge();
+    end
+    if (status_shown.exists(index)) begin
+      fail($sformatf("status beat of pass %0d on host_out before the pass ended", index));
+    end
+    timed_edges.delete();
+    random_tile(3, 9);
+    position = sender.pending.size();
+    send_damaged_tile(0, 1);
+    sender.pending[position].timed = 1;
+    end_pass();
+    wait_timed(1, 200);
+    arrival = timed_edges.size() != 0 ? timed_edges[0] : -1;
+    note($sformatf("framing error in pass %0d in at edge %0d", index, arrival));
+    while (!status_shown.exists(index) && edge_count < arrival + 5000) begin
+      next_edge();
+    end
+    if (status_shown.exists(index) && status_shown[index] <= arrival) begin
+      fail($sformatf("status beat of pass %0d on host_out at edge %0d, before its framing error", index,
+                     status_shown[index]));
+    end
+  endtask
+
+  // A tile flit between passes after a status beat is reported in the next
+  // one. A second such error is pending when the unit alone is reset, with
+  // the next pass on the ring and the shard of a new pass offered through
+  // the reset and in the first cycle after it. The reset clears the flag.
+  task automatic late_reset();
+    int index;
+    note("tile flit between passes after the status beat");
+    run_pass(masked_pass(), 3, 9);
+    index = passes_expected - 1;
+    wait_status(index, 20000);
+    send_stray_flit();
+    model.framing_error_between_passes();
+    run_pass(masked_pass(), 3, 9);
+    wait_results(20000);
+
+    note("unit reset with a late framing error pending");
+    send_stray_flit();
+    model.framing_error_between_passes();
+    run_pass(masked_pass(), 3, 9);
+    wait_edges(100);
+    begin_reset(0);
+    run_pass(masked_pass(), 3, 9);
+    wait_edges(2);
+    end_reset();
+    wait_link_up(100);
+    wait_results(20000);
+  endtask
+
   task automatic run_test();
     string  names[$];
     longint edges;
@@ -2477,6 +2831,7 @@
       "wrap": test_wrap();
       "passes": test_passes();
       "workload": test_workload();
+      "late": test_late();
       default: begin
         names.delete();
         if (test_name == "starts") begin
@@ -2534,6 +2889,11 @@
     host_in_stall = 0;
     beats_taken = 0;
     q_taken_edge = -10;
+    shard_taken_edge = -1;
+    foreach (first_reports[i]) begin
+      first_reports[i] = 0;
+      second_reports[i] = 0;
+    end
     host_out_stall = 0;
     host_out_hold_until = 0;
     host_out_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
