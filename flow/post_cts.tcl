# ------------------------------------------------------------------
# post_cts.tcl
# SRAM clocks, constraints on the built tree, repair
# ------------------------------------------------------------------

# The stage sources this file inside a procedure.
global sram_clock_pins sram_base_ps sram_ps_per_um sram_reach_um

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ================================================================
# SRAM clocks on the register tree
# ================================================================

# Each SRAM clock pin, held back from the tree builder, is hung on the
# built tree through two buffers: one beside the tree net that drives the
# long wire, one beside the pin, whose 25 fF input would make the long
# wire slow. The tree net is picked for a lead of 25 ps on the latest
# interface register, and each pick is measured and corrected.
set sram_lead_ps    25.0
set sram_far_cell   BUFx12f_ASAP7_75t_SL
set sram_near_cell  BUFx4f_ASAP7_75t_SL
set sram_base_ps    45.0
set sram_ps_per_um  0.4
set sram_reach_um   200.0
set sram_tries      6

proc sram_interface_clock_pins {inst_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[string match */CLK $name]} {
        lappend pins $name
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name $end]
      if {[string first / $name] >= 0} {
        lappend pins "[string range $name 0 [string last / $name]]CLK"
      }
    }
  }
  return [lsort -unique $pins]
}

proc sram_late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc sram_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc sram_distance_um {x0 y0 x1 y1} {
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sram_estimate {candidate x y offset} {
  lassign $candidate net arrival net_x net_y
  return [expr {$arrival + $::sram_base_ps + $::sram_ps_per_um * [sram_distance_um $net_x $net_y $x $y] + $offset}]
}

proc sram_pick {candidates target x y offset tried} {
  set best {}
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    set distance [sram_distance_um $net_x $net_y $x $y]
    if {$distance > $::sram_reach_um || [lsearch -exact $tried $net] >= 0} {
      continue
    }
    set cost [expr {abs([sram_estimate $candidate $x $y $offset] - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

proc sram_hang {far candidate} {
  lassign $candidate net arrival net_x net_y
  set input [$far findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $far setLocation $net_x $net_y
  estimate_parasitics -placement
}

proc sram_new_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$input ne {}} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  return $inst
}

set block [ord::get_db_block]

# Nets of the ungated tree: the port net and every net behind buffers
# only. Clock gates and the test clock mux end the walk.
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
set candidates {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend candidates [list $net [sram_late_arrival $driver_name] {*}[sram_iterm_xy $driver]]
  }
}

set far_master  [[ord::get_db] findMaster $sram_far_cell]
set near_master [[ord::get_db] findMaster $sram_near_cell]
set sram_jobs {}
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [sram_iterm_xy $iterm] x y
  set interface [sram_interface_clock_pins $inst_name]
  set target [expr {[tcl::mathfunc::max {*}[lmap pin $interface {sram_late_arrival $pin}]] - $sram_lead_ps}]

  set name "[string map {. _ [ _ ] _ \\ {}} $inst_name]_clock"
  set pin_net [odb::dbNet_create $block ${name}_pin]
  set link_net [odb::dbNet_create $block ${name}_link]
  $pin_net setSigType CLOCK
  $link_net setSigType CLOCK
  $iterm connect $pin_net
  set near [sram_new_buffer $block $near_master ${name}_near $x $y $link_net $pin_net]
  set far  [sram_new_buffer $block $far_master ${name}_far $x $y {} $link_net]
  sram_hang $far [sram_pick $candidates $target $x $y 0 {}]
  lappend sram_jobs [list $inst_name $pin_name $near $far $target]
}

# A pin in a channel closed to cells leaves its buffer the nearest free
# row, up to 45 um away, so the buffers beside the pins are legalized
# before the picks are measured.
global_connect
detailed_placement
estimate_parasitics -placement

foreach job $sram_jobs {
  lassign $job inst_name pin_name near far target
  lassign [sram_iterm_xy [$near findITerm A]] x y
  set candidate [sram_pick $candidates $target $x $y 0 {}]
  set tried {}
  set best $candidate
  set best_error 1e9
  for {set try 0} {$try < $sram_tries && $candidate ne {}} {incr try} {
    sram_hang $far $candidate
    lappend tried [lindex $candidate 0]
    set arrival [sram_late_arrival $inst_name/$pin_name]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $candidate
    }
    if {$error < 5} {
      break
    }
    set offset [expr {$arrival - [sram_estimate $candidate $x $y 0]}]
    set candidate [sram_pick $candidates $target $x $y $offset $tried]
  }
  sram_hang $far $best
  set_dont_touch [list [$near getName] [$far getName]]
  utl::info FLW 931 [format "%s clock %.1f ps, aim %.1f ps" $inst_name [sram_late_arrival $inst_name/$pin_name] $target]
}

global_connect
detailed_placement

# ================================================================
# Constraints on the built tree
# ================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the SDC is read again before the
# setup and hold repair that the stock stage would have run earlier.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ================================================================
# Repair
# ================================================================

# Hold is repaired here and in the test-path pass below with the kit's
# hold cells, which give more delay for their area than a BUFx2. The
# platform bars them with every fractional-drive cell.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells

repair_timing_helper

# ================================================================
# Test paths
# ================================================================

# The functional constraints hold test_mode and scan_en constant, take
# the resets as asynchronous and time the APB inputs on pclk, so nothing
# above sees the slew on those nets or the shift mode's hold. In mode
# shift the tester drives every input on clk with no minimum delay, and
# the APB registers run on clk behind the test clock mux, where a 2.0
# layout missed hold by 10.2 ps at FF into the crossing's command
# registers. One pass with test_mode at 1 and every input timed on clk
# repairs those paths at both corners, and its cells are kept from later
# repair, which can't see why they are there. The functional constraints
# are then read again.
#
# The APB inputs are repaired against 10 ps more, as if the tester drove
# them 10 ps early. In the first build of release 3.4 the APB address
# paths left this pass at 20 ps or more and came out at -0.9 to +6.2 ps
# on the routed layout. A margin of 30 ps for the whole pass instead made
# two pose_data port buffers hold cells, and their slew missed at SS.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}

set test_inputs [get_ports {scan_en scan_in[*] rst_n presetn corr_valid corr_last corr_data[*] pose_ready
                            apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
unset_case_analysis [get_ports {test_mode scan_en}]
unset_path_exceptions -hold -from $reset_in -to [all_registers -async_pins]
repair_design -slew_margin 25
set_case_analysis 1 [get_ports test_mode]
set_input_delay {*}$clk_ref -min 0 $test_inputs
set_input_delay {*}$clk_ref -min -10 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
                                                 apb_pstrb[*]}]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -min

# every input port meets a buffer first
foreach port [get_ports -filter "direction == input"] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net eq "NULL" || [get_full_name $port] in {clk pclk}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
  }
}

# An output port that the pass left on a hold cell gets a buffer after it.
# In a release 3.4 trial two pose_data ports driven by HB1 cells missed
# the 320 ps slew limit at SS in mode shift.
foreach port [get_ports -filter "direction == output"] {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match HB* [[[$driver getInst] getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
  }
}

set_dont_use $hold_cells

set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
utl::info FLW 941 "[llength $kept] cells for the test paths and port buffers kept from later repair"
if {$kept ne {}} {
  set_dont_touch [get_cells $kept]
}

unset_case_analysis [get_ports test_mode]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
