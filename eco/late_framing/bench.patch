--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=numerics",
       "+test=wrap",
       "+test=passes",
-      "+test=workload"
+      "+test=workload",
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
 
   // Host out
   int             host_out_stall;
@@ -147,6 +148,16 @@
   endclass
   pass_result     expected_results[$];
 
+  // Late framing errors whose report is free between two status beats
+  typedef struct {
+    int     pass;       // first pass whose status beat may carry it
+    longint sent;       // edge at which its flit was queued
+    bit     reported;
+  } free_report_t;
+  free_report_t   free_reports[$];
+  int             free_first_reports;   // free reports found in their first beat
+  int             free_second_reports;
+
   // Ring-in observations
   longint         tile_start_edges[$];
   longint         timed_edges[$];
@@ -314,6 +325,9 @@
         end
         beats_taken++;
         q_taken_edge = edge_count;
+        if (beats_taken % 256 == 0) begin
+          shard_taken_edge = edge_count;
+        end
       end
       if (q_beats.size() != 0 && !(host_in_stall != 0 && random.chance(host_in_stall))) begin
         host_in_valid <= 1'b1;
@@ -389,8 +403,8 @@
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
@@ -415,6 +429,34 @@
       return;
     end
     expected = expected_results.pop_front();
+
+    // A late error found between a drain start and the taking of its status
+    // beat is reported by that beat or by the next one, and by exactly one
+    for (int i = free_reports.size() - 1; i >= 0; i--) begin
+      if (free_reports[i].pass != passes_checked && free_reports[i].pass + 1 != passes_checked) begin
+        continue;
+      end
+      if (expected.beats[0][4]) begin
+        fail($sformatf("pass %0d: a free late error report falls on a beat that already reports one",
+                       passes_checked));
+      end else if (free_reports[i].pass == passes_checked) begin
+        if (result_beats[0][4]) begin
+          free_reports[i].reported = 1;
+          free_first_reports++;
+          expected.beats[0][4] = 1;
+          note($sformatf("late error queued at edge %0d reported in pass %0d", free_reports[i].sent,
+                         passes_checked));
+        end
+      end else begin
+        if (!free_reports[i].reported) begin
+          free_second_reports++;
+          expected.beats[0][4] = 1;
+          note($sformatf("late error queued at edge %0d reported in pass %0d", free_reports[i].sent,
+                         passes_checked));
+        end
+        free_reports.delete(i);
+      end
+    end
     shown = 0;
     wrong = 0;
     for (int i = 0; i < 529; i++) begin
@@ -587,7 +629,8 @@
   endfunction
 
   // Queues the tile with count flits from first left out. An error that
-  // the unit finds after the drain has started is not reported to the model.
+  // the unit finds after the drain has started is left to the caller, which
+  // tells the model of a late error or notes a free report.
   function automatic void send_damaged_tile(int first, int count, bit reported = 1);
     flit_t flit;
     for (int i = 0; i < 256; i++) begin
@@ -740,6 +783,7 @@
     pass_tiles = 0;
     next_config_present = 0;
     passes_expected = passes_checked;
+    free_reports.delete();
     q_beats.delete();
     sender.marks_sent = 0;
     foreach (sender.pending[i]) begin
@@ -804,6 +848,9 @@
     if (expected_results.size() != 0 || result_count != 0) begin
       fail($sformatf("%0d passes and %0d beats left over", expected_results.size(), result_count));
     end
+    if (free_reports.size() != 0) begin
+      fail($sformatf("%0d late errors without the status beats that may report them", free_reports.size()));
+    end
     $display("summary: %0d passes checked, %0d flits forwarded, %0d edges", passes_checked,
              monitor.forwarded, edge_count);
     foreach (fail_kinds[kind]) begin
@@ -1221,6 +1268,7 @@
     position = sender.pending.size() + 77;
     send_damaged_tile(77, 1, 0);
     sender.pending[position].timed = 1;
+    model.framing_error();
     send_random_tiles(1);
     end_pass();
     run_pass(single_step(2300), 3, 9);
@@ -1500,6 +1548,194 @@
     finish(1000);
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
+    watchdog_edges = 120000;
+    late_at_drain_start();
+    late_held_status();
+    late_reset();
+    finish(1000);
+  endtask
+
+  // The last Q beat of a masked pass is held back until the pass has ended,
+  // so that taking it starts the drain. A tile flit between passes comes at
+  // offsets from that beat. One cycle before it, the error is in this pass's
+  // status. The offsets then grow until a later status beat reports the
+  // error, which first happens for an error in the cycle of the drain start.
+  task automatic late_at_drain_start();
+    int     first;
+    int     first_reports;
+    int     second_reports;
+    longint limit;
+    longint shard_edge;
+    bit     after_status;
+    after_status = 0;
+    first_reports = free_first_reports;
+    second_reports = free_second_reports;
+    for (int offset = -1; offset <= 16 && !after_status; offset++) begin
+      wait_results(20000);
+      if (free_first_reports > first_reports && free_second_reports > second_reports) begin
+        note($sformatf("an error %0d cycles after the last Q beat is the first one reported in the next pass",
+                       offset - 1));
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
+          free_reports.push_back('{pass: first, sent: edge_count, reported: 0});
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
+      end
+    end
+    wait_results(20000);
+    if (!after_status && free_second_reports == second_reports) begin
+      fail("no tile flit between passes was reported in the next pass");
+    end
+  endtask
+
+  // A tile flit between passes while the status beat waits on host_out: the
+  // held beat must not change, and one status beat must report the error.
+  // The next pass ends a job with a late error after its status beat, which
+  // the closing pass collects.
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
+    free_reports.push_back('{pass: first, sent: edge_count, reported: 0});
+    wait_timed(1, 200);
+    wait_edges(50);
+    if (status_seen(first) || host_out_valid !== 1'b1) begin
+      fail("status beat gone from host_out while host_out_ready was low");
+    end
+    host_out_hold_until = 0;
+
+    note("late framing error in the last pass of a job");
+    random_shard(3, 9);
+    load_shard();
+    send_config(make_config(2500, 2437, 200, 0, 3, 1), 0);
+    start_pass();
+    index = passes_expected;
+    random_tile(3, 9);
+    send_tile();
+    wait_status(index, 40000);
+    random_tile(3, 9);
+    send_damaged_tile(77, 1, 0);
+    model.framing_error();
+    send_random_tiles(1);
+    end_pass();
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
     case (test_name)
       "basic": test_basic();
@@ -1512,6 +1748,7 @@
       "wrap": test_wrap();
       "passes": test_passes();
       "workload": test_workload();
+      "late": test_late();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish(0);
@@ -1554,6 +1791,9 @@
     host_in_stall = 0;
     beats_taken = 0;
     q_taken_edge = -10;
+    shard_taken_edge = -1;
+    free_first_reports = 0;
+    free_second_reports = 0;
     host_out_stall = 0;
     host_out_hold_until = 0;
     host_out_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
