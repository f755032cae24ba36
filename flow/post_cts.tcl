# ------------------------------------------------------------------
# post_cts.tcl
# Constraints again on the built tree, then repair
# ------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again before the
# setup and hold repair that the stock stage would have run earlier.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
