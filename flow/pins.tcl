# ------------------------------------------------------------------
# pins.tcl
# Port regions by edge of the strip
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# ================================================================
# Macro ends
# ================================================================

set west_end   [$core xMin]
set east_start [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west_end [expr {max($west_end, [$box xMax])}]
  } else {
    set east_start [expr {min($east_start, [$box xMin])}]
  }
}
set west_end   [expr {$west_end / double($dbu)}]
set east_start [expr {$east_start / double($dbu)}]

# ================================================================
# Port groups
# ================================================================

set north {}
set south {}
set west  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match corr_* $name]} {
    lappend north $name
  } elseif {[string match pose_* $name]} {
    lappend south $name
  } elseif {$name ne "clk"} {
    lappend west $name
  }
}

# north edge over the load unit, just west of the east banks
set north_from [expr {max($east_start - 60.0, $middle / double($dbu) + 2.0)}]
set north_to   [expr {$east_start - 4.0}]
set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $north_from $north_to]

# south edge below the solver, just east of the west macros
set south_from [expr {$west_end + 12.0}]
set south_to   [expr {$west_end + 92.0}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $south_from $south_to]

set_io_pin_constraint -pin_names $west -region left:*

# clock at the middle of the west edge
set clk_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list [expr {[$die xMin] / double($dbu)}] $clk_y] -force_to_die_boundary

utl::info FLW 911 [format "pins: north %d at %.1f-%.1f, south %d at %.1f-%.1f, west %d, clk at y %.2f" \
  [llength $north] $north_from $north_to [llength $south] $south_from $south_to [llength $west] $clk_y]
