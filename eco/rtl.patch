diff -ru a/rtl/prestatyn_ransac.sv b/rtl/prestatyn_ransac.sv
--- a/rtl/prestatyn_ransac.sv
+++ b/rtl/prestatyn_ransac.sv
@@ -86,6 +86,7 @@
   logic [1:0]             buf_full;
   logic [15:0]            last_status;
   logic                   pose_sent;
+  logic                   pose_sent_failed;
   logic [1:0]             list_valid;
   logic [7:0]             list0_problem;
   logic [7:0]             list1_problem;
@@ -320,7 +321,8 @@
     .busy          (busy),
     .buf_full      (buf_full),
     .last_status   (last_status),
-    .pose_sent     (pose_sent),
+    .pose_sent        (pose_sent),
+    .pose_sent_failed (pose_sent_failed),
     .list_valid    (list_valid),
     .list0_problem (list0_problem),
     .list1_problem (list1_problem),
@@ -653,7 +655,8 @@
     .pose_data  (pose_data),
     .pose_last  (pose_last),
     .pose_ready (pose_ready),
-    .sent       (pose_sent)
+    .sent       (pose_sent),
+    .sent_failed (pose_sent_failed)
   );
 
   // no beat is offered from the moment the core reset asserts
diff -ru a/rtl/ransac_csr.sv b/rtl/ransac_csr.sv
--- a/rtl/ransac_csr.sv
+++ b/rtl/ransac_csr.sv
@@ -29,6 +29,7 @@
   input  logic [1:0]             buf_full,
   input  logic [15:0]            last_status,
   input  logic                   pose_sent,
+  input  logic                   pose_sent_failed,
   input  logic [1:0]             list_valid,
   input  logic [7:0]             list0_problem,
   input  logic [7:0]             list1_problem,
@@ -61,7 +62,7 @@
   localparam logic [9:0] W_LIST1_INFO = 10'h009;
 
   localparam logic [31:0] ID_VALUE      = 32'h5241_4E53;
-  localparam logic [31:0] VERSION_VALUE = {24'h000100, 8'(NUM_HYP)};
+  localparam logic [31:0] VERSION_VALUE = {24'h000101, 8'(NUM_HYP)};
 
   localparam logic [15:0] THRESH_RESET = 16'h0029;
   localparam logic [17:0] ZMIN_RESET   = 18'h00010;
@@ -92,6 +93,13 @@
   logic         irq_status_next;
   logic         irq_enable_next;
 
+  // IRQ_STATUS[1] and IRQ_ENABLE[1]: a pose sent with no hypothesis or
+  // with too few inliers
+  logic         irq_fail_status;
+  logic         irq_fail_enable;
+  logic         irq_fail_status_next;
+  logic         irq_fail_enable_next;
+
   assign register_write = req_valid && req_write && aligned && is_register;
 
   always_comb begin
@@ -111,6 +119,25 @@
     end
   end
 
+  // The failure flag comes with the pose's own sent pulse, from the
+  // status word of the beat that was sent, never from last_status.
+  always_comb begin
+    irq_fail_status_next = irq_fail_status;
+    if (register_write && word == W_IRQ_STATUS && req_strb[0] && req_wdata[1]) begin
+      irq_fail_status_next = 1'b0;
+    end
+    if (pose_sent_failed) begin
+      irq_fail_status_next = 1'b1;
+    end
+  end
+
+  always_comb begin
+    irq_fail_enable_next = irq_fail_enable;
+    if (register_write && word == W_IRQ_ENABLE && req_strb[0]) begin
+      irq_fail_enable_next = req_wdata[1];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_thresh    <= THRESH_RESET;
@@ -118,6 +145,8 @@
       cfg_seed      <= SEED_RESET;
       irq_status    <= 1'b0;
       irq_enable    <= 1'b0;
+      irq_fail_status <= 1'b0;
+      irq_fail_enable <= 1'b0;
       irq           <= 1'b0;
       problems_done <= '0;
     end else begin
@@ -132,7 +161,10 @@
       end
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
-      irq        <= irq_status_next & irq_enable_next;
+      irq_fail_status <= irq_fail_status_next;
+      irq_fail_enable <= irq_fail_enable_next;
+      irq        <= (irq_status_next & irq_enable_next)
+                  | (irq_fail_status_next & irq_fail_enable_next);
       if (pose_sent) begin
         problems_done <= problems_done + 8'd1;
       end
@@ -153,8 +185,8 @@
       W_ZMIN:       register_data = {14'd0, cfg_zmin};
       W_SEED:       register_data = cfg_seed;
       W_STATUS:     register_data = {last_status, problems_done, 5'd0, buf_full, busy};
-      W_IRQ_STATUS: register_data = {31'd0, irq_status};
-      W_IRQ_ENABLE: register_data = {31'd0, irq_enable};
+      W_IRQ_STATUS: register_data = {30'd0, irq_fail_status, irq_status};
+      W_IRQ_ENABLE: register_data = {30'd0, irq_fail_enable, irq_enable};
       W_LIST0_INFO: register_data = {list_valid[0], 7'd0, list0_problem, 5'd0, list0_total};
       W_LIST1_INFO: register_data = {list_valid[1], 7'd0, list1_problem, 5'd0, list1_total};
       default:      register_data = '0;
diff -ru a/rtl/ransac_pose_out.sv b/rtl/ransac_pose_out.sv
--- a/rtl/ransac_pose_out.sv
+++ b/rtl/ransac_pose_out.sv
@@ -3,7 +3,9 @@
 // Four-beat pose output on the south port
 // ------------------------------------------------------------------
 
-module ransac_pose_out (
+module ransac_pose_out
+  import ransac_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
 
@@ -26,7 +28,8 @@
   output logic        pose_last,
   input  logic        pose_ready,
 
-  output logic        sent
+  output logic        sent,
+  output logic        sent_failed
 );
 
   // pose_data is beat 0 of a four-beat shift register
@@ -46,8 +49,12 @@
       position   <= 2'd0;
       pose_last  <= 1'b0;
       sent       <= 1'b0;
+      sent_failed <= 1'b0;
     end else begin
       sent <= accept && pose_last;
+      // beat 0 holds the status word while the last beat is accepted
+      sent_failed <= accept && pose_last
+                   && (beat[0][48 + ST_NO_HYPOTHESIS] || beat[0][48 + ST_TOO_FEW]);
       if (load) begin
         busy       <= 1'b1;
         load_ready <= 1'b0;
