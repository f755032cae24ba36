deliberate test bug: IRQ_STATUS[1] is never set

--- a/build/eco/tree/rtl/ransac_csr.sv
+++ b/build/eco/tree/rtl/ransac_csr.sv
@@ -127,7 +127,7 @@
       irq_fail_status_next = 1'b0;
     end
     if (pose_sent_failed) begin
-      irq_fail_status_next = 1'b1;
+      irq_fail_status_next = 1'b0;
     end
   end
 
