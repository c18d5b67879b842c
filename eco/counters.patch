--- a/rtl/form_output.sv
+++ b/rtl/form_output.sv
@@ -25,6 +25,8 @@
   input  logic        send_sign1,
   input  logic        send_sign2,
   output logic        output_busy,
+  output logic        result_sent,
+  output logic        result_error_sent,
 
   // operand bank transfer port
   output logic        xfer_valid,
@@ -367,6 +369,17 @@
     end
   end
 
+  // Flag each result as the port takes its last limb
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      result_sent <= 1'b0;
+      result_error_sent <= 1'b0;
+    end else begin
+      result_sent <= form_out_valid & form_out_ready & form_out_last;
+      result_error_sent <= form_out_valid & form_out_ready & form_out_last & form_out_error;
+    end
+  end
+
   // Align the copied limbs to the bank read latency
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -49,6 +49,8 @@
   output logic               send_sign1,
   output logic               send_sign2,
   input  logic               output_busy,
+  input  logic               result_sent,
+  input  logic               result_error_sent,
 
   // transfer port
   output logic               xfer_enable,
@@ -834,8 +836,8 @@
     .tick              (execute_valid & execute_tick),
     .recv_waiting      (recv_request),
     .form_received     (recv_event),
-    .form_sent         (send_event),
-    .error_sent        (send_event & form_error),
+    .form_sent         (result_sent),
+    .error_sent        (result_error_sent),
     .configured        (configured),
     .limbs             (limbs),
     .iterations        (iterations),
--- a/rtl/squaring_engine.sv
+++ b/rtl/squaring_engine.sv
@@ -148,6 +148,8 @@
   logic        send_sign1;
   logic        send_sign2;
   logic        output_busy;
+  logic        result_sent;
+  logic        result_error_sent;
   logic        configured;
   logic [4:0]  limbs;
 
@@ -229,6 +231,8 @@
     .send_sign1        (send_sign1),
     .send_sign2        (send_sign2),
     .output_busy       (output_busy),
+    .result_sent       (result_sent),
+    .result_error_sent (result_error_sent),
     .xfer_enable       (xfer_enable),
     .config_xfer_valid (config_xfer_valid),
     .config_xfer_slot  (config_xfer_slot),
@@ -742,6 +746,8 @@
     .send_sign1          (send_sign1),
     .send_sign2          (send_sign2),
     .output_busy         (output_busy),
+    .result_sent         (result_sent),
+    .result_error_sent   (result_error_sent),
     .xfer_valid          (output_xfer_valid),
     .xfer_write          (output_xfer_write),
     .xfer_slot           (output_xfer_slot),
