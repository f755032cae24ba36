deliberate test bug: irq follows IRQ_STATUS[1] whatever IRQ_ENABLE[1] holds

--- a/build/eco/tree/rtl/ransac_csr.sv
+++ b/build/eco/tree/rtl/ransac_csr.sv
@@ -164,7 +164,7 @@
       irq_fail_status <= irq_fail_status_next;
       irq_fail_enable <= irq_fail_enable_next;
       irq        <= (irq_status_next & irq_enable_next)
-                  | (irq_fail_status_next & irq_fail_enable_next);
+                  | irq_fail_status_next;
       if (pose_sent) begin
         problems_done <= problems_done + 8'd1;
       end
