--- a/tests/unit/io/form_input_tb.sv
+++ b/tests/unit/io/form_input_tb.sv
@@ -38,6 +38,8 @@
   logic        input_held;
   logic        input_busy;
   logic        output_busy;
+  logic        result_sent;
+  logic        result_error_sent;
   logic        recv_request = 1'b0;
   logic        recv_done;
   logic [7:0]  recv_tag;
@@ -209,6 +211,8 @@
     .send_sign1          (1'b0),
     .send_sign2          (1'b0),
     .output_busy         (output_busy),
+    .result_sent         (result_sent),
+    .result_error_sent   (result_error_sent),
     .xfer_valid          (output_xfer_valid),
     .xfer_write          (output_xfer_write),
     .xfer_slot           (output_xfer_slot),
--- a/tests/unit/io/form_output_tb.sv
+++ b/tests/unit/io/form_output_tb.sv
@@ -29,6 +29,8 @@
   logic        input_held;
   logic        input_busy;
   logic        output_busy;
+  logic        result_sent;
+  logic        result_error_sent;
   logic        recv_request = 1'b0;
   logic        recv_done;
   logic [7:0]  recv_tag;
@@ -194,6 +196,8 @@
     .send_sign1          (send_sign[1]),
     .send_sign2          (send_sign[2]),
     .output_busy         (output_busy),
+    .result_sent         (result_sent),
+    .result_error_sent   (result_error_sent),
     .xfer_valid          (output_xfer_valid),
     .xfer_write          (output_xfer_write),
     .xfer_slot           (output_xfer_slot),
@@ -509,6 +513,70 @@
     end
   end
 
+  // Check the result flags against the port at the edge before
+  logic        expect_sent = 1'b0;
+  logic        expect_error_sent = 1'b0;
+  bit          flags_checked = 1'b0;
+  int          flags_seen = 0;
+  int          error_flags_seen = 0;
+
+  always @(posedge clk) begin
+    if (flags_checked) begin
+      expect_always((result_sent === expect_sent) & (result_error_sent === expect_error_sent),
+                    $sformatf("result flags %b %b after a last limb taken %b with error %b", result_sent,
+                              result_error_sent, expect_sent, expect_error_sent));
+    end
+    if (result_sent === 1'b1) begin
+      flags_seen++;
+    end
+    if (result_error_sent === 1'b1) begin
+      error_flags_seen++;
+    end
+    expect_sent = !reset & form_out_valid & form_out_ready & form_out_last;
+    expect_error_sent = expect_sent & form_out_error;
+    flags_checked = flags_checked | reset;
+  end
+
+  // Take limbs until a last limb waits at the port, with ready held low by the traffic settings
+  task automatic wait_last_limb();
+    int waited;
+    waited = 0;
+    forever begin
+      @(negedge clk);
+      #0.1;
+      if (form_out_valid & form_out_last) begin
+        break;
+      end
+      form_out_ready = 1'b1;
+      waited++;
+      if (waited > 20000) begin
+        check(1'b0, "a last limb reached the port");
+        break;
+      end
+    end
+  endtask
+
+  // Hold a last limb, then take it, and check the flags in the cycle after
+  task automatic take_last_limb();
+    logic error;
+    wait_last_limb();
+    repeat (10) begin
+      @(posedge clk);
+      #0.1;
+      check(!result_sent & !result_error_sent, "no flag while the last limb waits");
+    end
+    @(negedge clk);
+    #0.1;
+    error = form_out_error;
+    form_out_ready = 1'b1;
+    @(posedge clk);
+    #0.1;
+    check(result_sent & (result_error_sent == error), "flags in the cycle after the last limb is taken");
+    @(posedge clk);
+    #0.1;
+    check(!result_sent & !result_error_sent, "flags last one cycle");
+  endtask
+
   task automatic drain(input int limit);
     int waited;
     waited = 0;
@@ -593,6 +661,34 @@
     end
     run_phase("after reset", 10000);
 
+    // flags for held and taken last limbs, and a core reset as a last limb is taken
+    $display("phase result flags");
+    limbs = 5'd2;
+    error_percent = 50;
+    stall_percent = 0;
+    ready_percent = 0;
+    idle_max = 10;
+    run_sequencer = 1'b1;
+    for (int result = 0; result < 12; result++) begin
+      take_last_limb();
+    end
+    wait_last_limb();
+    @(negedge clk);
+    #0.1;
+    form_out_ready = 1'b1;
+    reset = 1'b1;
+    @(posedge clk);
+    #0.1;
+    check(!result_sent & !result_error_sent, "no flag for a last limb taken in reset");
+    run_sequencer = 1'b0;
+    expected.delete();
+    repeat (68) @(negedge clk);
+    reset = 1'b0;
+    ready_percent = 100;
+    run_phase("after the reset on a last limb", 3000);
+    $display("  %0d result flags, %0d error flags", flags_seen, error_flags_seen);
+    check(error_flags_seen > 0 & error_flags_seen < flags_seen, "flags for error and valid results");
+
     $display("%0d results, %0d direct, %0d copied, %0d errors, %0d cycles full, %0d waits for room",
              results_seen, direct_results, copied_results, error_results, full_cycles, waits_for_room);
     check(copied_results > 0, "results went through the output queue");
--- a/tests/unit/sequencer/sequencer_tb.sv
+++ b/tests/unit/sequencer/sequencer_tb.sv
@@ -11,6 +11,7 @@
   localparam int RUN_LIMIT = 200000;
   localparam int RESET_CYCLES = 8;
   localparam int RESET_EVENT = 14;
+  localparam int PORT_DELAY = 40;
 
   localparam logic [7:0] KIND_OP = 8'd1;
   localparam logic [7:0] KIND_RECV = 8'd2;
@@ -106,6 +107,8 @@
   logic               send_sign1;
   logic               send_sign2;
   logic               output_busy;
+  logic               result_sent;
+  logic               result_error_sent;
   logic               xfer_enable;
   logic               config_xfer_valid;
   logic [4:0]         config_xfer_slot;
@@ -456,7 +459,12 @@
   logic            force_output_busy;
   send_t           send_seen;
 
-  assign output_busy = force_output_busy | sending;
+  // The result port stand-in takes the last limb of each result PORT_DELAY cycles after its SEND
+  int              port_due [$];
+  logic            port_error [$];
+  int              port_count;
+
+  assign output_busy = force_output_busy | sending | (port_count != 0) | result_sent;
   assign send_seen = {send_tag, send_error, send_length0, send_length1, send_length2,
                       send_sign0, send_sign1, send_sign2};
 
@@ -465,8 +473,22 @@
       send_state <= TRANSFER_IDLE;
       send_done <= 1'b0;
       sending <= 1'b0;
+      result_sent <= 1'b0;
+      result_error_sent <= 1'b0;
+      port_due.delete();
+      port_error.delete();
+      port_count = 0;
     end else begin
       send_done <= 1'b0;
+      result_sent <= 1'b0;
+      result_error_sent <= 1'b0;
+      if (port_count != 0 && port_due[0] <= cycle) begin
+        result_sent <= 1'b1;
+        result_error_sent <= port_error[0];
+        void'(port_due.pop_front());
+        void'(port_error.pop_front());
+        port_count = port_count - 1;
+      end
       case (send_state)
         TRANSFER_IDLE: begin
           if (send_request) begin
@@ -495,6 +517,9 @@
           if (send_count <= 1) begin
             send_done <= 1'b1;
             sending <= 1'b0;
+            port_due.push_back(cycle + PORT_DELAY);
+            port_error.push_back(send_error);
+            port_count = port_count + 1;
             index <= index + 1;
             send_state <= TRANSFER_FINISH;
           end
@@ -728,9 +753,26 @@
   endtask
 
   task automatic phase_second_recv();
+    int waited;
     $display("phase 3: counters between forms");
     read_expect(FORMS_IN, 64'd1, "FORMS_IN");
-    read_expect(FORMS_OUT, 64'd1, "FORMS_OUT");
+
+    // the first result still waits at the port
+    read_expect(FORMS_OUT, 64'd0, "FORMS_OUT before the result leaves the port");
+    read_expect(ERRORS, 64'd0, "ERRORS before the result leaves the port");
+    read_expect(STATUS, 64'h3, "STATUS while the result waits at the port");
+    check(port_count != 0, "the result still waited at the port after the reads");
+
+    // the count shows two cycles after result_sent
+    waited = 0;
+    while (!result_sent && waited < ACCESS_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+    end
+    check(result_sent, "result_sent from the port stand-in");
+    @(negedge clk);
+    read_expect(FORMS_OUT, 64'd0, "FORMS_OUT in the cycle after result_sent");
+    read_expect(FORMS_OUT, 64'd1, "FORMS_OUT two cycles after result_sent");
     read_expect(ERRORS, 64'd1, "ERRORS");
     read_expect(STATUS, 64'h1, "STATUS between forms");
   endtask
@@ -752,7 +794,17 @@
   task automatic phase_end();
     logic [63:0] first;
     logic [63:0] second;
+    int waited;
     $display("phase 5: counters at the end of the program");
+
+    // wait for the last result to leave the port and count
+    waited = 0;
+    while ((port_count != 0 || result_sent) && waited < ACCESS_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+    end
+    check(waited < ACCESS_TIMEOUT, "the last result left the port");
+    repeat (2) @(negedge clk);
     read_expect(SQUARINGS, 64'd2, "SQUARINGS");
     read_expect(FORMS_IN, 64'd3, "FORMS_IN");
     read_expect(FORMS_OUT, 64'd3, "FORMS_OUT");
