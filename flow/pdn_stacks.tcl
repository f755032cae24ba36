# ------------------------------------------------------------------
# pdn_stacks.tcl
# Strap via stacks kept off macro pin fields
# ------------------------------------------------------------------

# Each M5 to M8 via stack of the core grid takes the M6 and M7 tracks it
# stands on. In front of a macro's pin face, and over the part of a macro
# that its own nets cross on M6 as they leave the pin face, the stacks
# are removed. The M5 straps there stay, fed through the stacks beyond
# the cleared area and through the macro's own M4 supply pins. At least
# one strap pitch of each macro keeps its stacks: cleared over all of its
# width, a 8.36 um macro had its straps fed only from beyond its ends, and
# they dropped 21% in the sign-off drop analysis.
set face_clear_um   2.0
set escape_um       8.0
set strap_pitch_um  5.4

# Between the west macros and the east banks the stacks stand on every
# other M8 strap of each net, so that the M6 tracks under the other straps
# run free across the logic. The overflow that global routing left with a
# stack on every strap lay mostly on M6 at stack sites. An M5 strap then
# runs at most 10.8 um to its next stack. The macros keep every stack of
# their straps: thinned over the inlier lists too, the lists' straps
# dropped 3.6% in the sign-off drop analysis.
set stack_every     2

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc layer_number {layer} {
  if {![regexp {^M(\d+)$} [$layer getName] -> number]} {
    return -1
  }
  return $number
}

# ================================================================
# Cleared areas by macro
# ================================================================

# The pin face is the macro edge nearest the mean of its signal pins.
set cleared {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum [expr {$sum + $x}]
      incr count
    }
  }
  if {$count == 0} {
    error "pdn_stacks: [$inst getName] has no placed signal pin"
  }
  set pin_x [expr {$sum / $count}]
  set face_clear [expr {round($face_clear_um * $dbu)}]
  set escape [expr {min(round($escape_um * $dbu), [$box dx] - round($strap_pitch_um * $dbu))}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMax] - $escape}]
    set x1 [expr {[$box xMax] + $face_clear}]
  } else {
    set x0 [expr {[$box xMin] - $face_clear}]
    set x1 [expr {[$box xMin] + $escape}]
  }
  lappend cleared [list $x0 [$box yMin] $x1 [$box yMax]]
}

# ================================================================
# Rows of stacks west of the east banks
# ================================================================

# The thinned rows run from the west macros' east end to the east banks,
# over the logic alone.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_end [$core xMin]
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

# the M8 straps of each net from south to north, every other one thinned
set thinned {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [layer_number [$box getTechLayer]] == 8} {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
  set rank 0
  foreach row [lsort -unique -integer -index 0 $rows] {
    if {$rank % $stack_every != 0} {
      lappend thinned [list $west_end [lindex $row 0] $east_start [lindex $row 1]]
    }
    incr rank
  }
}
if {$thinned eq {}} {
  error "pdn_stacks: no M8 strap found"
}

# ================================================================
# Stack removal
# ================================================================

# A via between two layers from M5 to M8 belongs to a strap stack, and so
# does a shape on M6 or M7, where the grid has no straps, only the pads
# between the stack's vias.
proc stack_part {box} {
  if {![$box isVia]} {
    return [expr {[layer_number [$box getTechLayer]] in {6 7}}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return 0
  }
  set bottom [layer_number [$via getBottomLayer]]
  set top [layer_number [$via getTopLayer]]
  return [expr {$bottom >= 5 && $top <= 8}]
}

set doomed {}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![stack_part $box]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach area [concat $cleared $thinned] {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        lappend doomed $box
      } else {
        incr kept
      }
    }
  }
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
set removed [llength $doomed]
if {$kept == 0} {
  error "pdn_stacks: no strap via stack is left"
}
utl::info FLW 962 "pdn stacks: removed $removed strap stack shapes in front of and over [llength $cleared] macro pin fields and under [llength $thinned] M8 straps, kept $kept"

# ================================================================
# Two cut rows over the logic and the first bank column
# ================================================================

# Each stack's M6 and M7 pads stand 0.454 um across the tracks of M6
# (six cut rows), and leave one M6 track of six in the gcell they sit in.
# Over the macros of the east banks' first column, M6 is the only
# horizontal layer, and every net of the banks crosses their tops there:
# the overflow that global routing handed on lay at their stacks. Over
# these two macros and over the logic the stacks keep the two middle cut
# rows of each via, and the pads are 0.134 um across. In run r15 the drop
# of the first bank column was the lowest of the banks (1.1% against 1.5
# to 2.1%), and that of the logic 1.1% at most; the other macros keep six
# rows.
set rows_kept 2
set rows_grid 6
set cut_pitch [expr {round(0.08 * $dbu)}]
set pad_shrink [expr {($rows_grid - $rows_kept) * $cut_pitch / 2}]

set six_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == $east_start} continue
  lappend six_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A via of the stack, with its outer cut rows dropped: cuts outside the
# middle rows go, and each metal box no taller than the cut rows and
# their enclosure shrinks by the rows that went. The M8 box, the strap's
# own width, stays.
proc two_row_via {block via rows_kept cut_pitch} {
  set name "[$via getName]_rows$rows_kept"
  set copy [$block findVia $name]
  if {$copy ne "NULL"} {
    return $copy
  }
  set cuts {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set rows [llength [lsort -unique -integer $cuts]]
  if {$rows <= $rows_kept} {
    return $via
  }
  set shrink [expr {($rows - $rows_kept) * $cut_pitch / 2}]
  set half_span [expr {$rows_kept * $cut_pitch / 2}]
  set reach [expr {($rows * $cut_pitch) / 2 + $cut_pitch}]
  set copy [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$layer getType] eq "CUT"} {
      if {abs(($y0 + $y1) / 2) > $half_span} continue
    } elseif {$y1 - $y0 <= 2 * $reach} {
      set y0 [expr {$y0 + $shrink}]
      set y1 [expr {$y1 - $shrink}]
    }
    odb::dbBox_create $copy $layer [$box xMin] $y0 [$box xMax] $y1
  }
  return $copy
}

set replaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {[stack_part $box]} {
        lappend boxes $box
      }
    }
    foreach box $boxes {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach area $six_rows {
        lassign $area x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          error "pdn_stacks: stack via at ($x, $y) is not a via of the block"
        }
        set copy [two_row_via $block $via $rows_kept $cut_pitch]
        if {$copy eq $via} continue
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $copy $x $y $type
      } else {
        # an M6 or M7 pad, as tall as the six rows' enclosures
        set span [expr {([$box yMax] - [$box yMin]) / 2 - $pad_shrink}]
        if {$span <= 0} {
          error "pdn_stacks: pad at ($x, $y) is lower than the cut rows it loses"
        }
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set x1 [$box xMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 [expr {$y - $span}] $x1 [expr {$y + $span}] $type
      }
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "pdn_stacks: no stack was given two cut rows"
}
utl::info FLW 963 "pdn stacks: $replaced stack shapes over the logic and the first bank column keep $rows_kept cut rows"
