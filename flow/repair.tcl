# ------------------------------------------------------------------
# repair.tcl
# Setup repair after placement sizing
# ------------------------------------------------------------------

# The stock placement stage only sizes for slew and load. Setup is
# repaired here, with both corners loaded, so the placed slack is near
# what the tree and routing will start from. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
