deliberate test bug: a write of 1 to IRQ_STATUS[2] clears it without apb_pstrb[0]

--- a/build/eco/tree/rtl/ransac_csr.sv
+++ b/build/eco/tree/rtl/ransac_csr.sv
@@ -148,7 +148,7 @@
 
   always_comb begin
     irq_stop_status_next = irq_stop_status;
-    if (register_write && word == W_IRQ_STATUS && req_strb[0] && req_wdata[2]) begin
+    if (register_write && word == W_IRQ_STATUS && req_wdata[2]) begin
       irq_stop_status_next = 1'b0;
     end
     if (pose_sent_stopped) begin
