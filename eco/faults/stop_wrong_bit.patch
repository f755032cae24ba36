deliberate test bug: IRQ_STATUS[2] is taken from truncated instead of refine_stopped

--- a/build/eco/tree/rtl/ransac_pose_out.sv
+++ b/build/eco/tree/rtl/ransac_pose_out.sv
@@ -57,7 +57,7 @@
       // beat 0 holds the status word while the last beat is accepted
       sent_failed <= accept && pose_last
                    && (beat[0][48 + ST_NO_HYPOTHESIS] || beat[0][48 + ST_TOO_FEW]);
-      sent_stopped <= accept && pose_last && beat[0][48 + ST_REFINE_STOPPED];
+      sent_stopped <= accept && pose_last && beat[0][48 + ST_TRUNCATED];
       if (load) begin
         busy       <= 1'b1;
         load_ready <= 1'b0;
