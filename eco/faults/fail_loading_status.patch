deliberate test bug: the failure is taken from the status being loaded, which last_status
receives, instead of the sent pose's own status word

--- a/build/eco/tree/rtl/ransac_pose_out.sv
+++ b/build/eco/tree/rtl/ransac_pose_out.sv
@@ -54,7 +54,7 @@
       sent <= accept && pose_last;
       // beat 0 holds the status word while the last beat is accepted
       sent_failed <= accept && pose_last
-                   && (beat[0][48 + ST_NO_HYPOTHESIS] || beat[0][48 + ST_TOO_FEW]);
+                   && (status[ST_NO_HYPOTHESIS] || status[ST_TOO_FEW]);
       if (load) begin
         busy       <= 1'b1;
         load_ready <= 1'b0;
