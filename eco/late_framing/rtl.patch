diff --git a/rtl/rau.sv b/rtl/rau.sv
index 045f6ac..5bc65b2 100644
--- a/rtl/rau.sv
+++ b/rtl/rau.sv
@@ -49,6 +49,8 @@ module rau
   bank_tag_t [1:0]    bank_tag;
   logic [1:0]         bank_release;
   pass_record_t [1:0] pass_record;
+  logic               framing_error;
+  logic               framing_pass;
   logic [1:0]         pass_release;
   logic               k_write;
   logic               k_write_bank;
@@ -75,6 +77,8 @@ module rau
     .bank_tag(bank_tag),
     .bank_release(bank_release),
     .pass_record(pass_record),
+    .framing_error(framing_error),
+    .framing_pass(framing_pass),
     .pass_release(pass_release),
     .k_write(k_write),
     .k_write_bank(k_write_bank),
@@ -158,6 +162,8 @@ module rau
     .bank_tag(bank_tag),
     .bank_release(bank_release),
     .pass_record(pass_record),
+    .framing_error(framing_error),
+    .framing_pass(framing_pass),
     .pass_release(pass_release),
     .q_loaded(q_loaded),
     .q_release(q_release),
diff --git a/rtl/rau_ring_fill.sv b/rtl/rau_ring_fill.sv
index fbcbfeb..b8c913b 100644
--- a/rtl/rau_ring_fill.sv
+++ b/rtl/rau_ring_fill.sv
@@ -28,6 +28,7 @@ module rau_ring_fill
   output logic                  pass_start,
   output logic                  start_lost,     // a tile start shows that a pass start was lost upstream
   output logic                  pass_fail,
+  output logic                  frame_error,    // any framing error, in a pass or between passes
   output logic                  pass_finish,
   output logic                  copy_clear,
   output logic                  tile_start,
@@ -106,6 +107,7 @@ module rau_ring_fill
   assign pass_start = pass_flit && record_free;
   assign start_good = pass_start && start_valid && !framing_error;
   assign pass_fail = framing_error && in_pass;
+  assign frame_error = framing_error;
 
   // A tile start seen with no pass open means a pass start was lost, and the
   // copy may belong to that lost pass.
diff --git a/rtl/rau_ring_port.sv b/rtl/rau_ring_port.sv
index 80df20c..f91656a 100644
--- a/rtl/rau_ring_port.sv
+++ b/rtl/rau_ring_port.sv
@@ -21,6 +21,8 @@ module rau_ring_port
   output bank_tag_t [1:0]    bank_tag,
   input  logic [1:0]         bank_release,
   output pass_record_t [1:0] pass_record,
+  output logic               framing_error,  // a framing error at the input register
+  output logic               framing_pass,   // it damaged the running pass
   input  logic [1:0]         pass_release,
 
   // FILL BANK WRITES
@@ -278,6 +280,10 @@ module rau_ring_port
   logic              start_lost;
   logic              start_slot;
   logic              slot;
+  logic              frame_error;
+
+  assign framing_error = frame_error;
+  assign framing_pass = pass_fail;
 
   rau_ring_pass u_pass (
     .clk(clk),
@@ -332,6 +338,7 @@ module rau_ring_port
     .pass_start(pass_start),
     .start_lost(start_lost),
     .pass_fail(pass_fail),
+    .frame_error(frame_error),
     .pass_finish(pass_finish),
     .copy_clear(copy_clear),
     .tile_start(tile_start),
diff --git a/rtl/rau_scheduler.sv b/rtl/rau_scheduler.sv
index 75a175a..22ad047 100644
--- a/rtl/rau_scheduler.sv
+++ b/rtl/rau_scheduler.sv
@@ -12,6 +12,8 @@ module rau_scheduler
   output logic [1:0]         bank_release,
   input  pass_record_t [1:0] pass_record,
   output logic [1:0]         pass_release,
+  input  logic               framing_error,   // at the ring input, in a pass or between passes
+  input  logic               framing_pass,    // it damaged the running pass
 
   // HOST PORT
   input  logic               q_loaded,
@@ -544,8 +546,28 @@ module rau_scheduler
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
-    drain_status <= {pass_record[drain_pass].number, 16'd0, status_steps, 12'd0, status_empty, status_config, status_framing, status_valid};
+    drain_status <= {pass_record[drain_pass].number, 16'd0, status_steps, 11'd0, late_framing, status_empty, status_config, status_framing, status_valid};
   end
 
 endmodule
