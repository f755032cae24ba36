# ------------------------------------------------------------------
# eco.tcl
# Functional ECO of release 1.2 on the routed 1.1 layout
# ------------------------------------------------------------------

# Runs as the fill stage's hook on a copy of the 1.1 final database.
# The cone file lists the resynthesized cells and registers; every other
# cell stays where it is. The stage sources this file inside a proc, so
# what the procs below share is global.

global block db report neighbours registers touched new_insts internal prefix
set block [ord::get_db_block]
set db    [ord::get_db]

set report [open [file join $::env(REPORTS_DIR) eco_function.rpt] w]

proc log {text} {
  puts $::report $text
  utl::info FLW 971 $text
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets that the flow keeps from repair, such as the scan-enable tree,
# take new pins too.
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}}]
}

# New registers take the clock, scan enable and chain place of the
# register beside them in the same block.
set neighbours {
  {u_csr.irq_fail_status$_SDFF_PP0_}   {u_csr.irq_status$_SDFF_PP0_}
  {u_csr.irq_fail_enable$_SDFFE_PP0P_} {u_csr.irq_enable$_SDFFE_PP0P_}
  {u_pose_out.sent_failed$_SDFF_PP0_}  {u_pose_out.sent$_SDFF_PP0_}
}

set prefix      eco12
set hold_margin 20.0
set hold_buffer BUFx2_ASAP7_75t_R

# ================================================================
# Cone
# ================================================================

set cells     {}
set registers {}
set handle [open $::env(ECO_CONE) r]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    cell {
      lappend cells [lrange $line 1 end]
    }
    register {
      lappend registers [lrange $line 1 end]
    }
    default {
      error "eco: line not read: $line"
    }
  }
}
close $handle
log "cone: [llength $cells] cells, [llength $registers] registers from $::env(ECO_CONE)"

# ================================================================
# Start
# ================================================================

set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
log "start: [dict size $start_locations] cells"

set_propagated_clock [all_clocks]
global_route -start_incremental

# ================================================================
# Registers
# ================================================================

set touched {}

proc touch {net} {
  if {[signal_net $net] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
    lappend ::touched $net
  }
}

proc register_twin {master} {
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    error "eco: no scan twin for $master"
  }
  set twin [$::db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "eco: no SDFH${size}_ASAP7_75t_$vt"
  }
  return $twin
}

set new_insts {}
set changed_registers {}
foreach register $registers {
  lassign $register name master kind connections
  if {$kind eq "added"} {
    if {![dict exists $neighbours $name]} {
      error "eco: no neighbour named for $name"
    }
    set neighbour [$block findInst [dict get $neighbours $name]]
    if {$neighbour eq "NULL"} {
      error "eco: neighbour [dict get $neighbours $name] not found"
    }
    set inst [odb::dbInst_create $block [register_twin $master] $name]
    lappend new_insts $inst
    foreach term {CLK SE} {
      set net [[$neighbour findITerm $term] getNet]
      connect_pin [$inst findITerm $term] $net
      touch $net
    }

    # The new flop goes into the chain just ahead of its neighbour.
    set chain_in [[$neighbour findITerm SI] getNet]
    connect_pin [$inst findITerm SI] $chain_in
    set output [odb::dbNet_create $block "${prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    connect_pin [$inst findITerm QN] $output
    connect_pin [$neighbour findITerm SI] $output
    touch $chain_in
    log "register $name added as [[$inst getMaster] getName] beside [$neighbour getName], ahead of it in its chain"
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name not in the layout"
    }
    lappend changed_registers $inst
    log "register $name changed"
  }
}

# ================================================================
# Nets of the cone
# ================================================================

# A leaf is a register, port or kept cell of the layout. Its buffered
# copies carry the same value, and a new cell reads whichever of them is
# driven nearest to it. A port's own net keeps its single buffer.
proc leaf_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: leaf $name not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: leaf $name/$pin is not connected"
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    default {
      error "eco: leaf $reference not read"
    }
  }
}

proc leaf_taps {net} {
  set taps {}
  if {[llength [$net getBTerms]] == 0} {
    lappend taps $net
  }
  set frontier [list $net]
  while {$frontier ne {}} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend taps $output
          lappend frontier $output
        }
      }
    }
  }
  if {$taps eq {}} {
    error "eco: no tap of net [$net getName]"
  }
  return $taps
}

# New flops have no place yet, so they give none here.
proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![[$iterm getInst] isPlaced]} {
        return {}
      }
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

# the cone's cells, unplaced for now
set cone_insts [dict create]
set internal   [dict create]
set index 0
foreach cell $cells {
  lassign $cell source master connections
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master "${prefix}_$index"]
  incr index
  dict set cone_insts $source $inst
  lappend new_insts $inst
}

proc cone_net {reference} {
  lassign $reference kind number
  if {$kind ne "net"} {
    return {}
  }
  if {![dict exists $::internal $number]} {
    dict set ::internal $number [odb::dbNet_create $::block "$::prefix\_net_$number"]
  }
  return [dict get $::internal $number]
}

# pins on the cone's own nets first; leaves once the cells have places
set leaf_pins {}
foreach cell $cells {
  lassign $cell source master connections
  set inst [dict get $cone_insts $source]
  foreach {pin reference} $connections {
    set net [cone_net $reference]
    if {$net ne {}} {
      connect_pin [$inst findITerm $pin] $net
    } else {
      lappend leaf_pins [list $inst $pin $reference]
    }
  }
}

# register inputs, with the nets that the changed ones leave
set dropped {}
foreach register $registers {
  lassign $register name master kind connections
  set inst [$block findInst $name]
  foreach {pin reference} $connections {
    set net [cone_net $reference]
    if {$net eq {}} {
      lappend leaf_pins [list $inst $pin $reference]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend dropped [$iterm getNet]
      $iterm disconnect
    }
    connect_pin $iterm $net
  }
}

# ================================================================
# Places
# ================================================================

# Each new cell starts at the mean place of the fixed cells it joins,
# then of its neighbours in the cone, until the places settle.
proc fixed_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![signal_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set places  [dict create]
set anchors [dict create]
foreach {name neighbour} $neighbours {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set places $inst [[$block findInst $neighbour] getLocation]
  }
}
foreach item $leaf_pins {
  lassign $item inst pin reference
  set driver [net_driver_location [leaf_net $reference]]
  if {$driver ne {}} {
    dict lappend anchors $inst $driver
  }
}
foreach register $changed_registers {
  dict set places $register [$register getLocation]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[$inst getMaster] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set points [fixed_points $inst]
    if {[dict exists $anchors $inst]} {
      lappend points {*}[dict get $anchors $inst]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $places $other_inst]} {
          lappend points [dict get $places $other_inst]
        }
      }
    }
    if {$points eq {}} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}

# leaves, from the tap nearest each cell's place
foreach item $leaf_pins {
  lassign $item inst pin reference
  lassign [dict get $places $inst] x y
  set taps [leaf_taps [leaf_net $reference]]
  set best [expr {[llength $taps] == 1 ? [lindex $taps 0] : {}}]
  set best_distance {}
  foreach tap [expr {[llength $taps] == 1 ? {} : $taps}] {
    set location [net_driver_location $tap]
    if {$location eq {}} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no tap for [$inst getName]/$pin ($reference)"
  }
  connect_pin [$inst findITerm $pin] $best
  touch $best
}

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "eco: input [pin_name $iterm] left open"
    }
  }
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ================================================================
# Dead logic
# ================================================================

# Cells that only fed the changed registers' old inputs drive nothing
# now and are removed, back to the first cell with another load.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set frontier $dropped
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[net_loads $net] > 0} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lappend touched $net
  if {$driver eq {}} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|fakeram)} $master]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && [signal_net $input_net]} {
      lappend frontier $input_net
      lappend touched $input_net
    }
  }
  lappend removed "[$driver getName] $master"
  odb::dbInst_destroy $driver
}
foreach net $dropped {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched [lsearch -all -inline -exact -not $touched $net]
    odb::dbNet_destroy $net
  }
}
log "removed [llength $removed] cells that only fed the old inputs"
foreach item $removed {
  log "  removed $item"
}

# ================================================================
# Legal places
# ================================================================

# Fillers are taken out, the new cells legalized with every other cell
# locked, and each filler that no new cell overlaps is put back under
# its own name before the gaps are filled again.
proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set fillers {}
set filler_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    lappend filler_masters [[$inst getMaster] getName]
  }
}
set filler_masters [lsort -unique $filler_masters]
remove_fillers
place_new_cells

set boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped_fillers {}
foreach filler $fillers {
  lassign $filler name master location orient box
  lassign $box x0 y0 x1 y1
  set overlap 0
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend dropped_fillers $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ${prefix}_FILLER_ $filler_masters
global_connect
log "fillers: $restored of [llength $fillers] kept, [llength $dropped_fillers] under new cells removed"

# ================================================================
# Hold on the new paths
# ================================================================

# The scan hops into and out of the new flops are short. With test_mode
# at 1 and scan_en free, as in the flow's test-path repair, any new
# endpoint under the margin at the fast corner gets a buffer ahead of it.
proc endpoint_pins {} {
  set pins {}
  foreach register $::registers {
    set inst [$::block findInst [lindex $register 0]]
    lappend pins "[$inst getName]/D" "[$inst getName]/SI"
  }
  foreach {name neighbour} $::neighbours {
    lappend pins "$neighbour/SI"
  }
  return $pins
}

proc pin_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner]
  if {$paths eq {}} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

proc slack_table {tag} {
  foreach pin [endpoint_pins] {
    set values {}
    foreach {kind corner} {max slow min fast} {
      set slack [pin_slack $pin $kind $corner]
      lappend values [expr {$slack eq {} ? "-" : [format %.1f $slack]}]
    }
    log [format "%-6s %-48s setup SS %8s   hold FF %8s" $tag $pin {*}$values]
  }
}

unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
slack_table placed
set hold_added {}
foreach pin [endpoint_pins] {
  set slack [pin_slack $pin min fast]
  if {$slack ne {} && $slack < $hold_margin} {
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_buffer \
      -buffer_name ${prefix}_hold -net_name ${prefix}_hold_net]
    lappend new_insts $buffer
    lappend hold_added $buffer
    log [format "hold %s: %.1f ps, %s added" $pin $slack [$buffer getName]]
  }
}
if {$hold_added ne {}} {
  remove_fillers
  place_new_cells
  filler_placement -prefix ${prefix}_HOLD_FILLER_ $filler_masters
  global_connect
  estimate_parasitics -placement
  slack_table buffered
}

# ================================================================
# Routing
# ================================================================

# Every net on a new, removed or reconnected pin is routed again.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set touched [lsort -unique [lsearch -all -inline -not -exact $touched NULL]]
set rerouted 0
foreach net $touched {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
log "$rerouted nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) eco_function_drc.rpt] -verbose 1

# ================================================================
# Result
# ================================================================

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [lindex [dict get $start_locations $name] 0] ne [$inst getLocation]} {
    incr moved
    log "moved $name"
  }
}
log "start cells moved: $moved"
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_function.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
slack_table routed

unset_case_analysis [get_ports test_mode]
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
