# ------------------------------------------------------------------
# floorplan.tcl
# Macro placement and channel keep-outs
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_h  [expr {$core_y1 - $core_y0}]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ================================================================
# Sizes in um
# ================================================================

set west_band       16.2
set hyp_field       32.4
set pair_channel    6.48
set stack_least     96.0
set narrow_channel  14.0

# ================================================================
# Macros by master
# ================================================================

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Strip the wrapper and macro levels of a name, leaving its bank.
proc owner_of {inst} {
  set parts [split [$inst getName] "./"]
  return [join [lrange $parts 0 end-2] .]
}

proc bank_of {inst} {
  if {![regexp {\[(\d+)\\?\][^\[]*$} [owner_of $inst] -> bank]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  return $bank
}

set points    [instances_of fakeram_256x64]
set narrows   [instances_of fakeram7_256x32]
set hyps      [instances_of fakeram7_64x256]

# each 256x64 pairs with the 256x32 of its bank, the rest are inlier lists
set pairs {}
set lists {}
foreach narrow $narrows {
  set partner {}
  foreach point $points {
    if {[owner_of $point] eq [owner_of $narrow]} {
      set partner $point
    }
  }
  if {$partner eq {}} {
    lappend lists $narrow
  } else {
    dict set pairs [bank_of $partner] [list $partner $narrow]
  }
}

if {[llength $points] != 8 || [dict size $pairs] != 8 || [llength $lists] != 2 || [llength $hyps] != 2} {
  error "floorplan: found [llength $points] 256x64, [dict size $pairs] bank pairs, [llength $lists] lists and [llength $hyps] 64x256 macros"
}

# The macro pins must lie on their layer's tracks, or the router finds no
# access to them, so place_macro snaps each macro onto the track grid. A
# macro that the snap pushes past the core edge goes one pitch back in.
proc put_macro {inst orient x y} {
  global core_x0 core_y0 core_x1 core_y1 dbu
  set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch]}]
  set name [$inst getName]
  foreach step {0 -1 1} {
    $inst setPlacementStatus PLACED
    set location [list [expr {$x / double($dbu)}] [expr {($y + $step * $pitch) / double($dbu)}]]
    if {[catch {place_macro -macro_name $name -orientation $orient -location $location}]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $core_y0 && [$box yMax] <= $core_y1 && [$box xMin] >= $core_x0 && [$box xMax] <= $core_x1} {
      break
    }
  }
  if {[$box yMin] < $core_y0 || [$box yMax] > $core_y1 || [$box xMin] < $core_x0 || [$box xMax] > $core_x1} {
    error "floorplan: $name leaves the core once on the track grid"
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 901 "placed $name ([[$inst getMaster] getName]) $orient at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

proc width_of {inst} {
  return [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  return [[$inst getMaster] getHeight]
}

# ================================================================
# West end: hypothesis store and inlier lists, pins facing east
# ================================================================

# No macro stands in front of another macro's pin face. The hypothesis
# macros open onto the solver. The list macros stand either at the west
# edge behind them, in the west band (west), or flush with the north and
# south edges east of the solver's hypothesis logic (core). Macro pins lie
# on the west edge of the view, so MY turns them east.
set hyp_w [width_of [lindex $hyps 0]]
set hyp_h [height_of [lindex $hyps 0]]
set list_w [width_of [lindex $lists 0]]
set list_h [height_of [lindex $lists 0]]
set west_x [expr {$core_x0 + [um $west_band]}]
set list_place $::env(FLOORPLAN_LIST_PLACE)

if {$core_h < [um $stack_least]} {
  error "floorplan: a core of [expr {$core_h / double($dbu)}] um is too low for two stacked 64x256 macros"
}
put_macro [lindex $hyps 0] MY $west_x [expr {$core_y1 - $hyp_h}]
put_macro [lindex $hyps 1] MY $west_x $core_y0
set hyp_face [expr {$west_x + $hyp_w}]

switch -- $list_place {
  west {
    set list_x $core_x0
  }
  core {
    set list_x [expr {$hyp_face + [um $hyp_field]}]
  }
  default {
    error "floorplan: FLOORPLAN_LIST_PLACE is $list_place, not west or core"
  }
}
put_macro [lindex $lists 0] MY $list_x [expr {$core_y1 - $list_h}]
put_macro [lindex $lists 1] MY $list_x $core_y0
set west_end [expr {max($hyp_face, $list_x + $list_w)}]

# ================================================================
# East end: correspondence banks, buffer 0 north and buffer 1 south
# ================================================================

# In each bank the 256x64 turns its pins east and the 256x32 west, so the
# two share one pin channel that opens to the band between the rows.
set point_w [width_of [lindex $points 0]]
set point_h [height_of [lindex $points 0]]
set narrow_w [width_of [lindex $narrows 0]]
set pair_w [expr {$point_w + [um $pair_channel] + $narrow_w}]
set east_start [expr {$core_x1 - 4 * $pair_w}]

foreach bank [lsort -integer [dict keys $pairs]] {
  lassign [dict get $pairs $bank] point narrow
  set column [expr {$bank % 4}]
  set x [expr {$east_start + $column * $pair_w}]
  if {$bank < 4} {
    set y [expr {$core_y1 - $point_h}]
  } else {
    set y $core_y0
  }
  put_macro $point MY $x $y
  put_macro $narrow R0 [expr {$x + $point_w + [um $pair_channel]}] $y
}

# ================================================================
# Hypothesis pin field
# ================================================================

# Each hypothesis macro has 521 signal pins on its 46.8 um face, and its
# read data meets the other macro's in the read mux right in front of
# them, beside the hold buffers of the shared write data. A strip in front
# of both faces, the band between them included, is kept free of cells,
# so the pins leave on M2 to M4 before they meet that logic. With the 2 um
# row halo alone, global routing overflowed where the two pin fields meet
# the band.
# The read data of one bit of the two macros meets in one mux, and their
# write data and addresses are shared, so each bit's wiring joins a pin of
# one face to the same bit's pin of the other and runs upright in front of
# the faces: about 500 nets cross the level of the band, fewer further out.
# With a strip of 4 um, global routing found the vertical tracks in front
# of both pin fields full and left one edge over; at 8 um the tightest
# place there is at 93% and none is over. The netlist of release 3.4 puts
# more hold cells in front of the pins, and at 8 um it left 16 edges over
# where the band meets the solver; at 10 um none is over.
# The strip is soft, since the tap and end cells of its rows stand in it.
set hyp_escape 10.0
set strip [odb::dbBlockage_create $block $hyp_face $core_y0 [expr {$hyp_face + [um $hyp_escape]}] $core_y1]
$strip setSoft

set ::floorplan_west_end  [expr {$west_end / double($dbu)}]
set ::floorplan_east_start [expr {$east_start / double($dbu)}]

# ================================================================
# Channel keep-outs
# ================================================================

# Rows shorter than a tap pitch beside a macro get no taps, so every gap
# across the rows narrower than that, between two macros or a macro and
# the core edge, is kept free of cells and left to the router.
set macros [concat $points $narrows $hyps]
set edges {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend edges [list [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1]
lappend edges [list $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1]

set blocked 0
foreach left $edges {
  lassign $left lx0 ly0 lx1 ly1
  foreach right $edges {
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if {$gap <= 0 || $gap >= [um $narrow_channel]} continue
    set y0 [expr {max($ly0, $ry0)}]
    set y1 [expr {min($ly1, $ry1)}]
    if {$y1 <= $y0} continue
    odb::dbBlockage_create $block $lx1 $y0 $rx0 $y1
    incr blocked
  }
}
utl::info FLW 902 "blocked $blocked narrow channels for placement"
