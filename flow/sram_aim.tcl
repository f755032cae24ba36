# ------------------------------------------------------------------
# sram_aim.tcl
# SRAM clocks aimed again on global-route parasitics
# ------------------------------------------------------------------

# The stage sources this file inside a procedure, after its last
# estimate from the global routes. The tree stage picks each SRAM's tree
# net from placement parasitics, and its repair moves the registers
# after that, so the leads are measured again here. The lead on the
# interface registers found here held within a few ps on the routed
# layout, where the arrivals themselves moved by 40 ps.
global aim_report
source [file join [file dirname [info script]] sram_trim.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set aim_report [open [file join $::env(REPORTS_DIR) sram_aim.rpt] w]
proc aim_log {text} {
  puts $::aim_report $text
  utl::info FLW 951 $text
}

set aim_tolerance_ps 4.0
set aim_rounds       4
set aim_early_ps     8.0
set aim_reach_um     200.0

# ================================================================
# Before
# ================================================================

lassign [sram_jobs slow] tree_latest jobs
aim_log [format "latest register of the tree %.1f ps at SS, lead %.1f ps, span %.1f ps" \
  $tree_latest $::sram_lead_ps $::sram_tree_span_ps]

set before [dict create]
foreach job $jobs {
  set name [lindex $job 0]
  lassign [sram_buffers $name] far near
  dict set before $name [list {*}[sram_measure $job slow] [lindex [sram_measure $job fast] 3] \
    [[[$far findITerm A] getNet] getName] [sram_flavour $far]/[sram_flavour $near]]
}

# ================================================================
# Tree nets
# ================================================================

set tree_nets [sram_tree_nets]

# ================================================================
# Picks and trim
# ================================================================

# Each round trims every open macro by threshold voltage. One that
# stays early after the trim gets a later tree net, aimed a little early with both buffers SLVT, since the trim only slows the
# clock from there. The model's error on the present net corrects the
# next pick. A macro that is late with both buffers SLVT keeps its net:
# at the east end no earlier net is in reach (tries of three nets
# nearer the root came out 30 to 85 ps later still).
set open_jobs $jobs
set tried [dict create]
set best  [dict create]
for {set round 1} {$round <= $aim_rounds && $open_jobs ne {}} {incr round} {
  set candidates [sram_candidates $tree_nets]
  sram_trim $open_jobs slow 0.0 -1e9

  set moves {}
  set still_open {}
  foreach job $open_jobs {
    lassign $job name interface target
    lassign [sram_buffers $name] far near
    set net [[$far findITerm A] getNet]
    dict lappend tried $name [$net getName]
    set error [expr {[sram_arrival $name/clk slow] - $target}]
    if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 1]} {
      dict set best $name [list $net [expr {abs($error)}]]
    }
    aim_log [format "round %d %s: net %s, %s, %+.1f ps from target" $round [string map {\\ {}} $name] \
      [$net getName] [sram_flavour $far]/[sram_flavour $near] $error]
    if {$error >= -$aim_tolerance_ps} {
      continue
    }

    sram_set_flavour $far SL
    sram_set_flavour $near SL
    lassign [[$near findITerm A] getAvgXY] found x y
    set present [lsearch -inline -index 0 $candidates $net]
    set offset [expr {$present eq {} ? 0.0 : [sram_arrival $name/clk slow] - [sram_model $present $x $y]}]
    set pick {}
    set pick_cost 1e9
    foreach candidate $candidates {
      lassign $candidate candidate_net arrival net_x net_y
      set distance [sram_distance_um $net_x $net_y $x $y]
      if {$distance > $aim_reach_um || [$candidate_net getName] in [dict get $tried $name]} {
        continue
      }
      set estimate [expr {[sram_model $candidate $x $y] + $offset}]
      set cost [expr {abs($estimate - ($target - $aim_early_ps)) + 0.05 * $distance}]
      if {$cost < $pick_cost} {
        set pick_cost $cost
        set pick $candidate
      }
    }
    if {$pick ne {}} {
      lappend moves [list $far {*}$pick]
      lappend still_open $job
    }
  }
  set open_jobs $still_open
  if {$moves eq {}} {
    break
  }

  global_route -start_incremental
  foreach move $moves {
    lassign $move far net arrival x y
    sram_hang $far $net $x $y
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Macros left open go back to the best net that a round found.
set moves {}
foreach job $jobs {
  set name [lindex $job 0]
  lassign [sram_buffers $name] far near
  set net [lindex [dict get $best $name] 0]
  if {[[$far findITerm A] getNet] ne $net} {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    sram_set_flavour $far SL
    sram_set_flavour $near SL
    lappend moves [list $far $net $x $y]
  }
}
if {$moves ne {}} {
  global_route -start_incremental
  foreach move $moves {
    sram_hang {*}$move
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
sram_trim $jobs slow $aim_tolerance_ps -1e9

# ================================================================
# Repair
# ================================================================

# The SRAM clocks moved, so hold and setup into and out of the SRAMs are
# repaired again; the SRAM buffers are kept from it.
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ================================================================
# After
# ================================================================

lassign [sram_jobs slow] tree_latest_after jobs_after
aim_log [format "latest register of the tree %.1f ps at SS after the picks" $tree_latest_after]
aim_log "SRAM clocks at SS before and after, windows at SS and FF, hold slack into the SRAM after, in ps"
aim_log [format "%-44s %7s %7s %7s %7s %-6s %7s %7s %7s %7s %-6s" SRAM target clock window wind_ff cells \
  clock window wind_ff hold cells]
foreach job $jobs {
  set name [lindex $job 0]
  lassign [dict get $before $name] clock earliest latest window window_fast net cells
  lassign [sram_buffers $name] far near
  lassign [sram_measure $job slow] clock_after earliest_after latest_after window_after
  set window_fast_after [lindex [sram_measure $job fast] 3]
  aim_log [format "%-44s %7.1f %7.1f %7.1f %7.1f %-6s %7.1f %7.1f %7.1f %7.1f %-6s" [string map {\\ {}} $name] \
    [lindex $job 2] $clock $window $window_fast $cells $clock_after $window_after $window_fast_after \
    [sram_hold_slack $name] [sram_flavour $far]/[sram_flavour $near]]
}
close $aim_report
