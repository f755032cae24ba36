diff -ru a/rtl/prestatyn_ransac.sv b/rtl/prestatyn_ransac.sv
--- a/rtl/prestatyn_ransac.sv
+++ b/rtl/prestatyn_ransac.sv
@@ -87,6 +87,7 @@
   logic [15:0]            last_status;
   logic                   pose_sent;
   logic                   pose_sent_failed;
+  logic                   pose_sent_stopped;
   logic [1:0]             list_valid;
   logic [7:0]             list0_problem;
   logic [7:0]             list1_problem;
@@ -323,6 +324,7 @@
     .last_status   (last_status),
     .pose_sent        (pose_sent),
     .pose_sent_failed (pose_sent_failed),
+    .pose_sent_stopped (pose_sent_stopped),
     .list_valid    (list_valid),
     .list0_problem (list0_problem),
     .list1_problem (list1_problem),
@@ -656,7 +658,8 @@
     .pose_last  (pose_last),
     .pose_ready (pose_ready),
     .sent       (pose_sent),
-    .sent_failed (pose_sent_failed)
+    .sent_failed (pose_sent_failed),
+    .sent_stopped (pose_sent_stopped)
   );
 
   // no beat is offered from the moment the core reset asserts
diff -ru a/rtl/ransac_csr.sv b/rtl/ransac_csr.sv
--- a/rtl/ransac_csr.sv
+++ b/rtl/ransac_csr.sv
@@ -30,6 +30,7 @@
   input  logic [15:0]            last_status,
   input  logic                   pose_sent,
   input  logic                   pose_sent_failed,
+  input  logic                   pose_sent_stopped,
   input  logic [1:0]             list_valid,
   input  logic [7:0]             list0_problem,
   input  logic [7:0]             list1_problem,
@@ -62,7 +63,7 @@
   localparam logic [9:0] W_LIST1_INFO = 10'h009;
 
   localparam logic [31:0] ID_VALUE      = 32'h5241_4E53;
-  localparam logic [31:0] VERSION_VALUE = {24'h000101, 8'(NUM_HYP)};
+  localparam logic [31:0] VERSION_VALUE = {24'h000102, 8'(NUM_HYP)};
 
   localparam logic [15:0] THRESH_RESET = 16'h0029;
   localparam logic [17:0] ZMIN_RESET   = 18'h00010;
@@ -100,6 +101,13 @@
   logic         irq_fail_status_next;
   logic         irq_fail_enable_next;
 
+  // IRQ_STATUS[2] and IRQ_ENABLE[2]: a pose sent with its refinement
+  // stopped early
+  logic         irq_stop_status;
+  logic         irq_stop_enable;
+  logic         irq_stop_status_next;
+  logic         irq_stop_enable_next;
+
   assign register_write = req_valid && req_write && aligned && is_register;
 
   always_comb begin
@@ -138,6 +146,23 @@
     end
   end
 
+  always_comb begin
+    irq_stop_status_next = irq_stop_status;
+    if (register_write && word == W_IRQ_STATUS && req_strb[0] && req_wdata[2]) begin
+      irq_stop_status_next = 1'b0;
+    end
+    if (pose_sent_stopped) begin
+      irq_stop_status_next = 1'b1;
+    end
+  end
+
+  always_comb begin
+    irq_stop_enable_next = irq_stop_enable;
+    if (register_write && word == W_IRQ_ENABLE && req_strb[0]) begin
+      irq_stop_enable_next = req_wdata[2];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_thresh    <= THRESH_RESET;
@@ -147,6 +172,8 @@
       irq_enable    <= 1'b0;
       irq_fail_status <= 1'b0;
       irq_fail_enable <= 1'b0;
+      irq_stop_status <= 1'b0;
+      irq_stop_enable <= 1'b0;
       irq           <= 1'b0;
       problems_done <= '0;
     end else begin
@@ -163,8 +190,11 @@
       irq_enable <= irq_enable_next;
       irq_fail_status <= irq_fail_status_next;
       irq_fail_enable <= irq_fail_enable_next;
+      irq_stop_status <= irq_stop_status_next;
+      irq_stop_enable <= irq_stop_enable_next;
       irq        <= (irq_status_next & irq_enable_next)
-                  | (irq_fail_status_next & irq_fail_enable_next);
+                  | (irq_fail_status_next & irq_fail_enable_next)
+                  | (irq_stop_status_next & irq_stop_enable_next);
       if (pose_sent) begin
         problems_done <= problems_done + 8'd1;
       end
@@ -185,8 +215,8 @@
       W_ZMIN:       register_data = {14'd0, cfg_zmin};
       W_SEED:       register_data = cfg_seed;
       W_STATUS:     register_data = {last_status, problems_done, 5'd0, buf_full, busy};
-      W_IRQ_STATUS: register_data = {30'd0, irq_fail_status, irq_status};
-      W_IRQ_ENABLE: register_data = {30'd0, irq_fail_enable, irq_enable};
+      W_IRQ_STATUS: register_data = {29'd0, irq_stop_status, irq_fail_status, irq_status};
+      W_IRQ_ENABLE: register_data = {29'd0, irq_stop_enable, irq_fail_enable, irq_enable};
       W_LIST0_INFO: register_data = {list_valid[0], 7'd0, list0_problem, 5'd0, list0_total};
       W_LIST1_INFO: register_data = {list_valid[1], 7'd0, list1_problem, 5'd0, list1_total};
       default:      register_data = '0;
diff -ru a/rtl/ransac_pose_out.sv b/rtl/ransac_pose_out.sv
--- a/rtl/ransac_pose_out.sv
+++ b/rtl/ransac_pose_out.sv
@@ -29,7 +29,8 @@
   input  logic        pose_ready,
 
   output logic        sent,
-  output logic        sent_failed
+  output logic        sent_failed,
+  output logic        sent_stopped
 );
 
   // pose_data is beat 0 of a four-beat shift register
@@ -50,11 +51,13 @@
       pose_last  <= 1'b0;
       sent       <= 1'b0;
       sent_failed <= 1'b0;
+      sent_stopped <= 1'b0;
     end else begin
       sent <= accept && pose_last;
       // beat 0 holds the status word while the last beat is accepted
       sent_failed <= accept && pose_last
                    && (beat[0][48 + ST_NO_HYPOTHESIS] || beat[0][48 + ST_TOO_FEW]);
+      sent_stopped <= accept && pose_last && beat[0][48 + ST_REFINE_STOPPED];
       if (load) begin
         busy       <= 1'b1;
         load_ready <= 1'b0;
