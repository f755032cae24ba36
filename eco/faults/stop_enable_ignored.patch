deliberate test bug: irq follows IRQ_STATUS[2] whatever IRQ_ENABLE[2] holds

--- a/build/eco/tree/rtl/ransac_csr.sv
+++ b/build/eco/tree/rtl/ransac_csr.sv
@@ -194,7 +194,7 @@
       irq_stop_enable <= irq_stop_enable_next;
       irq        <= (irq_status_next & irq_enable_next)
                   | (irq_fail_status_next & irq_fail_enable_next)
-                  | (irq_stop_status_next & irq_stop_enable_next);
+                  | irq_stop_status_next;
       if (pose_sent) begin
         problems_done <= problems_done + 8'd1;
       end
