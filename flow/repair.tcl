# ------------------------------------------------------------------
# repair.tcl
# Setup repair after placement sizing
# ------------------------------------------------------------------

# ================================================================
# Scan trees
# ================================================================

# The trees that scan_tree.tcl built, and whatever the stock repair added
# to them with the ports free, are kept from later repair, which runs
# with the ports constant. The port nets stay free for hold repair in
# shift mode.
estimate_parasitics -placement
foreach port {scan_en test_mode} {
  set net [[ord::get_db_block] findNet $port]
  set frontier [list $net]
  set tree_cells {}
  set tree_nets {}
  set worst 0.0
  while {$frontier ne {}} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend tree_cells $inst
        set output [[$inst findITerm Y] getNet]
        lappend tree_nets $output
        lappend frontier $output
      }
    }
  }
  foreach inst $tree_cells {
    $inst setDoNotTouch 1
  }
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 953 [format "scan tree: %s has %d buffers, worst slew %.1f ps at placement" \
    $port [llength $tree_cells] $worst]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ================================================================
# Setup
# ================================================================

# The stock placement stage only sizes for slew and load. Setup is
# repaired here, with both corners loaded, so the placed slack is near
# what the tree and routing will start from. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
