--- a/model/rau_model_pkg.sv
+++ b/model/rau_model_pkg.sv
@@ -322,6 +322,8 @@
     model_config_t pass_config;
     bit            config_error;
     bit            framing;
+    bit            status_late;       // bit 4 of this pass's status
+    bit            late_framing;      // late framing error for the next status
     int unsigned   tiles_seen;
     int unsigned   steps_computed;
     int unsigned   steps_expected;    // computed steps the configuration asks for
@@ -348,6 +350,7 @@
       pass_count = 0;
       pass_number = 0;
       pass_open = 0;
+      late_framing = 0;
       owed_shards = 0;
       steps_computed = 0;
       foreach (shard_fill[i])
@@ -436,6 +439,7 @@
       pass_open = 1;
       pass_config = cfg;
       framing = 0;
+      status_late = 0;
       tiles_seen = 0;
       steps_computed = 0;
       steps_expected = 0;
@@ -486,7 +490,7 @@
 
       // A tile beyond the configured steps means the pass start was lost.
       if (tiles_seen >= pass_config.steps) begin
-        framing_error();
+        framing_error_between_passes();
         return;
       end
       tiles_seen++;
@@ -511,11 +515,20 @@
     // The drain waits for the pass's end, so an error anywhere in the pass,
     // masked tiles after the last computed step included, makes it invalid.
     function void framing_error();
-      if (!pass_open)
+      if (!pass_open) begin
+        late_framing = 1;
         return;
+      end
       framing = 1;
     endfunction
 
+    // An error that marks no pass record, such as a tile flit where a pass
+    // start must come (rule F2). It goes to the status of the next pass that
+    // ends.
+    function void framing_error_between_passes();
+      late_framing = 1;
+    endfunction
+
     // A pass start that takes no record, or one lost upstream, takes a pass
     // number and uses up one shard, and gives no result. One that opens no
     // pass takes no record while the short record is held.
@@ -666,6 +679,8 @@
         return;
       end
       pass_open = 0;
+      status_late = late_framing;
+      late_framing = 0;
       valid = !framing && !config_error;
       empty = valid && steps_expected == 0;
       if (valid && steps_computed < steps_expected)
@@ -683,6 +698,7 @@
       beats[0][1] = framing;
       beats[0][2] = config_error;
       beats[0][3] = empty;
+      beats[0][4] = status_late;
       beats[0][31:16] = valid ? 16'(steps_computed) : 16'd0;
       beats[0][63:48] = 16'(pass_number);
       if (!valid)
@@ -1313,7 +1329,22 @@
     compare_reference("after number behind", data, beats, checks, failures);
     passes++;
 
-    $display("rau_model self_check: NaN, empty, invalid, missing-configuration, framing-error and skipped passes, pass number gaps, status beats and shard order");
+    // An error between passes is collected by a closing pass, which has no
+    // configuration, and the flag is clear for the pass after it.
+    model.framing_error_between_passes();
+    data = new(random, 1);
+    data.config_present = 0;
+    data.run(model, beats);
+    check_bits("closing status", 64'(beats[0]), {16'd38, 16'd0, 16'd0, 16'h0014}, checks, failures);
+    passes++;
+
+    data = new(random, 1);
+    data.cfg.causal = 0;
+    data.run(model, beats);
+    check_bits("after closing status", 64'(beats[0]), {16'd39, 16'd0, 16'd1, 16'd1}, checks, failures);
+    passes++;
+
+    $display("rau_model self_check: NaN, empty, invalid, missing-configuration, framing-error, skipped, late-framing and closing passes, pass number gaps, status beats and shard order");
     $display("rau_model self_check: %0d passes, %0d checks, %0d failures, digest %h", passes, checks, failures, digest);
     return failures;
   endfunction
