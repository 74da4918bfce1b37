--- a/model/rau_model_pkg.sv
+++ b/model/rau_model_pkg.sv
@@ -320,6 +320,9 @@
     model_config_t pass_config;
     bit            config_error;
     bit            framing;
+    bit            status_taken;
+    bit            status_late;       // bit 4 of this pass's status
+    bit            late_framing;      // late framing error for the next status
     int unsigned   tiles_seen;
     int unsigned   steps_computed;
     int unsigned   steps_expected;    // computed steps the configuration asks for
@@ -346,6 +349,7 @@
       pass_count = 0;
       pass_number = 0;
       pass_open = 0;
+      late_framing = 0;
       owed_shards = 0;
       steps_computed = 0;
       foreach (shard_fill[i])
@@ -431,6 +435,8 @@
       pass_count++;
       pass_config = cfg;
       framing = 0;
+      status_taken = 0;
+      status_late = 0;
       tiles_seen = 0;
       steps_computed = 0;
       steps_expected = 0;
@@ -469,7 +475,7 @@
 
       // A tile beyond the configured steps means the pass start was lost.
       if (tiles_seen >= pass_config.steps) begin
-        framing_error();
+        framing_error_between_passes();
         return;
       end
       tiles_seen++;
@@ -487,20 +493,37 @@
         item.value_word[2 * i + 1] = value_flits[i][255:128];
       end
       steps_computed++;
+      if (steps_computed == steps_expected)
+        take_status();
       pending.push_back(item);
       process_pending();
     endfunction
 
-    // The status is taken when the drain starts, so an error in the masked
-    // tiles after the last computed step leaves the pass valid.
+    // The status is taken when the drain starts, here at the last computed
+    // step. An error in the masked tiles after it leaves the pass valid and
+    // is reported as a late framing error in the next status.
     function void framing_error();
-      if (!pass_open)
-        return;
-      if (!config_error && steps_expected > 0 && steps_computed == steps_expected)
+      if (!pass_open || status_taken) begin
+        late_framing = 1;
         return;
+      end
       framing = 1;
     endfunction
 
+    // An error that marks no pass record, such as a tile flit where a pass
+    // start must come (rule F2)
+    function void framing_error_between_passes();
+      late_framing = 1;
+    endfunction
+
+    // The flag is taken into the status and cleared. An error after this
+    // call belongs to the following status.
+    function void take_status();
+      status_taken = 1;
+      status_late = late_framing;
+      late_framing = 0;
+    endfunction
+
     function int unsigned computed_steps();
       return steps_computed;
     endfunction
@@ -634,6 +657,8 @@
         return;
       end
       pass_open = 0;
+      if (!status_taken)
+        take_status();
       valid = !framing && !config_error;
       empty = valid && steps_expected == 0;
       if (valid && steps_computed < steps_expected)
@@ -655,6 +680,7 @@
       beats[0][1] = framing;
       beats[0][2] = config_error;
       beats[0][3] = empty;
+      beats[0][4] = status_late;
       beats[0][31:16] = valid ? 16'(steps_computed) : 16'd0;
       beats[0][63:48] = 16'(pass_number);
       if (!valid)
@@ -1198,11 +1224,26 @@
     data = new(random, 1);
     data.cfg.causal = 0;
     data.run(model, beats);
-    check_bits("after framing status", 64'(beats[0]), {16'd12, 16'd0, 16'd1, 16'd1}, checks, failures);
+    check_bits("after framing status", 64'(beats[0]), {16'd12, 16'd0, 16'd1, 16'h0011}, checks, failures);
     compare_reference("after framing", data, beats, checks, failures);
     passes++;
 
-    $display("rau_model self_check: NaN, empty, invalid, missing-configuration and framing-error passes, status beats and shard order");
+    // An error between passes is collected by a closing pass, which has no
+    // configuration, and the flag is clear for the pass after it.
+    model.framing_error_between_passes();
+    data = new(random, 1);
+    data.config_present = 0;
+    data.run(model, beats);
+    check_bits("closing status", 64'(beats[0]), {16'd13, 16'd0, 16'd0, 16'h0014}, checks, failures);
+    passes++;
+
+    data = new(random, 1);
+    data.cfg.causal = 0;
+    data.run(model, beats);
+    check_bits("after closing status", 64'(beats[0]), {16'd14, 16'd0, 16'd1, 16'd1}, checks, failures);
+    passes++;
+
+    $display("rau_model self_check: NaN, empty, invalid, missing-configuration, framing-error, late-framing and closing passes, status beats and shard order");
     $display("rau_model self_check: %0d passes, %0d checks, %0d failures, digest %h", passes, checks, failures, digest);
     return failures;
   endfunction
