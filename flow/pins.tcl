# ------------------------------------------------------------------
# pins.tcl
# Fixed pin plan by interface and edge
# ------------------------------------------------------------------

# The stage sources this file inside a procedure.
global dbu edge_layer pin_tracks die_x0 die_y0 die_x1 die_y1 plan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ================================================================
# Outline and east macros
# ================================================================

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set east_start [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] > $middle} {
    set east_start [expr {min($east_start, [$box xMin])}]
  }
}
set east_start [um $east_start]
set middle     [um $middle]

# ================================================================
# Pitch and tracks
# ================================================================

# Eight tracks a pin on both layers: seven free tracks between two bits
# for the neighbour's wiring and for the vias down from the pin.
set edge_layer(north) M5
set edge_layer(south) M5
set edge_layer(west)  M4
set pin_tracks 8

proc track_of {layer} {
  global dbu
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$layer eq "M4"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step   [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step   [lindex [$grid getGridPatternX 0] 2]
  }
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# the first track at or above a position
proc on_track {layer position} {
  lassign [track_of $layer] origin step
  return [expr {$origin + ceil(($position - $origin) / $step - 1e-6) * $step}]
}

proc pitch_of {layer} {
  lassign [track_of $layer] origin step
  return [expr {$::pin_tracks * $step}]
}

# ================================================================
# Pin groups
# ================================================================

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# correspondence input, handshake on the west end of the bus
set north_pins [list corr_valid corr_ready corr_last {*}[bus corr_data 80]]

# pose output, handshake on the west end of the bus
set south_pins [list pose_valid pose_ready pose_last {*}[bus pose_data 64]]

# west edge from south to north: APB with its clock and reset, the
# interrupt and core reset, the core clock, then test and scan
set apb_pins [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] {*}[bus apb_pstrb 4] \
                {*}[bus apb_pwdata 32] {*}[bus apb_prdata 32] apb_pready apb_pslverr]
set core_pins [list irq rst_n]
set test_pins [list test_mode scan_en {*}[bus scan_in 12] {*}[bus scan_out 12]]

# ================================================================
# Positions
# ================================================================

set plan {}

proc place_group {edge names start} {
  global edge_layer die_x0 die_y0 die_x1 die_y1 plan
  set layer $edge_layer($edge)
  set pitch [pitch_of $layer]
  set position [on_track $layer $start]
  set first $position
  foreach name $names {
    switch -- $edge {
      north { set location [list $position $die_y1] }
      south { set location [list $position $die_y0] }
      west  { set location [list $die_x0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend plan [list $name $edge $layer [format %.3f $position]]
    set position [expr {$position + $pitch}]
  }
  return [list $first [expr {$position - $pitch}]]
}

proc span_of {edge count} {
  return [expr {($count - 1) * [pitch_of $::edge_layer($edge)]}]
}

# The load unit writes the north row of banks, so the bus ends 4 um west
# of them, over the load unit.
set north_to   [expr {$east_start - 4.0}]
set north_from [expr {$north_to - [span_of north [llength $north_pins]]}]
lassign [place_group north $north_pins $north_from] north_first north_last

# The pose output registers lie under the solver. The bus keeps the
# centre it was given in release 1.1, halfway between the west macros'
# east end of that floorplan (68.07 um) and the middle of the strip,
# because pins never move between releases of the same outline.
set south_centre 137.715
set south_from   [expr {$south_centre - [span_of south [llength $south_pins]] / 2.0}]
lassign [place_group south $south_pins $south_from] south_first south_last

# clk at the middle of the west edge, 4 um clear of other pins on both
# sides; pclk 1 um clear of the APB pins
set clock_gap 4.0
set clk_y [on_track M4 [expr {($die_y0 + $die_y1) / 2.0}]]
place_group west clk $clk_y

set apb_from  [expr {[um [$core yMin]] + 1.0}]
place_group west pclk $apb_from
set apb_last  [lindex [place_group west [lrange $apb_pins 1 end] [expr {$apb_from + 1.0}]] 1]
set core_from [expr {$clk_y - $clock_gap - [span_of west [llength $core_pins]]}]
if {$core_from < $apb_last + 1.0} {
  error "pins: the APB group reaches y $apb_last, past the core reset pins at $core_from"
}
place_group west $core_pins $core_from
set test_last [lindex [place_group west $test_pins [expr {$clk_y + $clock_gap}]] 1]
if {$test_last > [um [$core yMax]]} {
  error "pins: the test pins reach y $test_last, past the core"
}

# ================================================================
# Plan check and report
# ================================================================

set planned [lmap entry $plan {lindex $entry 0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $planned [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no place in the plan"
  }
}
foreach name $planned {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: the plan names $name, which the netlist lacks"
  }
}

set report [open [file join $::env(REPORTS_DIR) pin_plan.txt] w]
puts $report "# pin edge layer position_um"
foreach entry $plan {
  puts $report [join $entry " "]
}
close $report

utl::info FLW 912 [format "pins: north %d at %.3f-%.3f, south %d at %.3f-%.3f, west %d, clk at y %.3f, pitch %.3f um" \
  [llength $north_pins] $north_first $north_last [llength $south_pins] $south_first $south_last \
  [expr {[llength $apb_pins] + [llength $core_pins] + [llength $test_pins] + 1}] $clk_y [pitch_of M5]]
