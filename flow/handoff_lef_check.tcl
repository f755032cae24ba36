# ------------------------------------------------------------------
# handoff_lef_check.tcl
# LEF abstract read back and placed twice
# ------------------------------------------------------------------

set misses 0
proc miss {text} {
  puts "FAIL $text"
  incr ::misses
}

# ================================================================
# Outline and pins of the layout
# ================================================================

# DIEAREA and the PINS section of the final DEF, which stand ahead of its
# nets.
set def [open $::env(HANDOFF_DEF)]
set def_pins {}
set pin ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set def_die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
  } elseif {[regexp {^\s+- (\S+) \+ NET \S+.* \+ DIRECTION (\w+)} $line -> pin direction]} {
    dict set def_pins $pin $direction
  } elseif {[string match "END PINS*" $line]} {
    break
  }
}
close $def
if {![info exists def_die] || ![dict size $def_pins]} {
  puts "FAIL no DIEAREA or PINS in $::env(HANDOFF_DEF)"
  exit 1
}
set die_width  [expr {([lindex $def_die 2] - [lindex $def_die 0]) / double($def_dbu)}]
set die_height [expr {([lindex $def_die 3] - [lindex $def_die 1]) / double($def_dbu)}]

# ================================================================
# Views
# ================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)

set db     [ord::get_db]
set master [$db findMaster prestatyn_ransac]
if {$master eq "NULL"} {
  puts "FAIL no macro prestatyn_ransac in $::env(HANDOFF_LEF)"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]

# ================================================================
# Abstract against the layout
# ================================================================

if {[$master getType] ne "BLOCK"} {
  miss "class [$master getType], not BLOCK"
}
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
  miss "size $width x $height um, the die is $die_width x $die_height um"
}

set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set found $name 1
  if {![dict exists $def_pins $name]} {
    miss "pin $name is not a port of the layout"
    continue
  }
  if {[$mterm getIoType] ne [dict get $def_pins $name]} {
    miss "pin $name is [$mterm getIoType], the layout has [dict get $def_pins $name]"
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  switch $name {
    VDD - VSS {
      set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
      if {[$mterm getSigType] ne $use} {
        miss "pin $name is USE [$mterm getSigType], not $use"
      }
      if {$layers ne "M9"} {
        miss "pin $name has shapes on {$layers}, not on M9 alone"
      }
    }
    default {
      if {[$mterm getSigType] ne "SIGNAL"} {
        miss "pin $name is USE [$mterm getSigType], not SIGNAL"
      }
      if {![llength $layers]} {
        miss "pin $name has no shape on a routing layer"
      }
    }
  }
}
dict for {name direction} $def_pins {
  if {![dict exists $found $name]} {
    miss "port $name of the layout has no pin"
  }
}

set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered [$layer getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    miss "$layer is not obstructed over the block"
  }
}

# ================================================================
# Two blocks side by side
# ================================================================

set netlist $::env(HANDOFF_WORK)/lef_check_pair.v
set out [open $netlist w]
puts $out "module pair ();\n  prestatyn_ransac u_west ();\n  prestatyn_ransac u_east ();\nendmodule"
close $out
read_verilog $netlist
link_design pair

# A 10.8 um channel between the blocks and around them, in whole rows
# and sites. The east block is mirrored to face the west one.
set gap 10.8
set die_x [expr {2 * $width + 3 * $gap}]
set die_y [expr {$height + 2 * $gap}]
initialize_floorplan -die_area "0 0 $die_x $die_y" -core_area "0 0 $die_x $die_y" -site asap7sc7p5t
place_macro -macro_name u_west -location "$gap $gap" -orientation R0 -exact
place_macro -macro_name u_east -location "[expr {2 * $gap + $width}] $gap" -orientation MY -exact

set block [ord::get_db_block]
set boxes {}
foreach name {u_west u_east} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    miss "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "lef check: %s at (%.3f %.3f) to (%.3f %.3f) %s" $name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}
set die [$block getDieArea]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    miss "a block lies outside the floorplan"
  }
  if {$x1 - $x0 != [$master getWidth] || $y1 - $y0 != [$master getHeight]} {
    miss "a placed block is not the abstract's size"
  }
}
if {[llength $boxes] == 2} {
  lassign [lindex $boxes 0] ax0 ay0 ax1 ay1
  lassign [lindex $boxes 1] bx0 by0 bx1 by1
  if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
    miss "the two blocks overlap"
  }
}

puts [format "lef check: %s, %.3f x %.3f um, %d pins, obstructed %s" [$master getName] $width $height \
        [llength [$master getMTerms]] [lsort -unique $covered]]
puts "lef check: [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
