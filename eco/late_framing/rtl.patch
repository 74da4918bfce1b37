diff --git a/rtl/rau.sv b/rtl/rau.sv
index bf042a1..814ba01 100644
--- a/rtl/rau.sv
+++ b/rtl/rau.sv
@@ -51,6 +51,8 @@ module rau
   pass_record_t [1:0] pass_record;
   short_record_t      short_record;
   logic               short_release;
+  logic               framing_error;
+  logic               framing_pass;
   logic [1:0]         pass_release;
   logic               k_write;
   logic               k_write_bank;
@@ -79,6 +81,8 @@ module rau
     .pass_record(pass_record),
     .short_record(short_record),
     .short_release(short_release),
+    .framing_error(framing_error),
+    .framing_pass(framing_pass),
     .pass_release(pass_release),
     .k_write(k_write),
     .k_write_bank(k_write_bank),
@@ -164,6 +168,8 @@ module rau
     .pass_record(pass_record),
     .short_record(short_record),
     .short_release(short_release),
+    .framing_error(framing_error),
+    .framing_pass(framing_pass),
     .pass_release(pass_release),
     .q_loaded(q_loaded),
     .q_release(q_release),
diff --git a/rtl/rau_ring_fill.sv b/rtl/rau_ring_fill.sv
index c2c684a..65fe592 100644
--- a/rtl/rau_ring_fill.sv
+++ b/rtl/rau_ring_fill.sv
@@ -31,6 +31,7 @@ module rau_ring_fill
   output logic                  short_take,
   output logic                  start_lost,     // a tile start shows that a pass start was lost upstream
   output logic                  pass_fail,
+  output logic                  frame_error,    // any framing error, in a pass or between passes
   output logic                  pass_finish,
   output logic                  copy_clear,
   output logic                  tile_start,
@@ -117,6 +118,7 @@ module rau_ring_fill
   assign pass_start = pass_flit && record_free && !short_take && (start_opens || !short_busy);
   assign start_good = pass_start && start_opens;
   assign pass_fail = framing_error && in_pass;
+  assign frame_error = framing_error;
 
   // A tile start seen with no pass open means a pass start was lost, and the
   // copy may belong to that lost pass.
diff --git a/rtl/rau_ring_port.sv b/rtl/rau_ring_port.sv
index d244dca..27899b3 100644
--- a/rtl/rau_ring_port.sv
+++ b/rtl/rau_ring_port.sv
@@ -24,6 +24,8 @@ module rau_ring_port
   input  logic [1:0]         pass_release,
   output short_record_t      short_record,
   input  logic               short_release,
+  output logic               framing_error,  // a framing error at the input register
+  output logic               framing_pass,   // it damaged the running pass
 
   // FILL BANK WRITES
   output logic               k_write,
@@ -282,6 +284,10 @@ module rau_ring_port
   logic              slot;
   logic              last_held;
   logic              short_take;
+  logic              frame_error;
+
+  assign framing_error = frame_error;
+  assign framing_pass = pass_fail;
 
   rau_ring_pass u_pass (
     .clk(clk),
@@ -343,6 +349,7 @@ module rau_ring_port
     .short_take(short_take),
     .start_lost(start_lost),
     .pass_fail(pass_fail),
+    .frame_error(frame_error),
     .pass_finish(pass_finish),
     .copy_clear(copy_clear),
     .tile_start(tile_start),
diff --git a/rtl/rau_scheduler.sv b/rtl/rau_scheduler.sv
index e854507..5f85d72 100644
--- a/rtl/rau_scheduler.sv
+++ b/rtl/rau_scheduler.sv
@@ -14,6 +14,8 @@ module rau_scheduler
   output logic [1:0]         pass_release,
   input  short_record_t      short_record,
   output logic               short_release,
+  input  logic               framing_error,   // at the ring input, in a pass or between passes
+  input  logic               framing_pass,    // it damaged the running pass
 
   // HOST PORT
   input  logic               q_loaded,
@@ -612,8 +614,28 @@ module rau_scheduler
     .gated_clk(status_clk)
   );
 
+  // LATE FRAMING ERROR
+  // A framing error between passes marks no pass record, so it is kept for
+  // bit 4 of the next status. An error in a pass always reaches bit 1, since
+  // a pass drains only once it has ended. One in the cycle of a drain start
+  // stays set past that capture.
+  logic late_error;
+  logic late_framing;
+
+  assign late_error = framing_error && !framing_pass;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      late_framing <= 1'b0;
+    end else if (drain_go) begin
+      late_framing <= late_error;
+    end else if (late_error) begin
+      late_framing <= 1'b1;
+    end
+  end
+
   always_ff @(posedge status_clk) begin
-    drain_status <= {status_number, 16'd0, status_steps, 12'd0, status_empty, status_config, status_framing, status_valid};
+    drain_status <= {status_number, 16'd0, status_steps, 11'd0, late_framing, status_empty, status_config, status_framing, status_valid};
   end
 
 endmodule
