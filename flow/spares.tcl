# ------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only changes
# ------------------------------------------------------------------

# The stage sources this file inside a procedure.
global dbu row_spans row_blocked row_height site_width grid_origin group_width group_reach_um

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc to_um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# ================================================================
# Group contents
# ================================================================

# ASAP7 has no 2:1 mux cell: the AO22 takes its place, with one of the
# group's inverters for the complement of the select. The gates and
# flops are RVT, since a spare idles until a change claims it; the tie is
# the flow's LVT one.
set group_kinds {
  tielo  TIELOx1_ASAP7_75t_L  1
  inv    INVx1_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  ao22   AO22x1_ASAP7_75t_R   1
  sdfh   SDFHx1_ASAP7_75t_R   2
}

# masters and widths
set group_cells {}
foreach {kind name count} $group_kinds {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list $kind $index $master [$master getWidth]]
  }
}

# two rows, widest cell first
set group_rows  {{} {}}
set row_widths  {0 0}
foreach cell [lsort -integer -decreasing -index 3 $group_cells] {
  set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
  lset group_rows $row [concat [lindex $group_rows $row] [list $cell]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# ================================================================
# Logic cells
# ================================================================

# standard cells with a function
proc logic_cell {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

set logic_count 0
foreach inst [$block getInsts] {
  if {[logic_cell $inst]} {
    incr logic_count
  }
}

# groups for 1% of the cells
set spare_fraction 0.01
set group_count [expr {round($spare_fraction * $logic_count / [llength $group_cells])}]

# ================================================================
# Sequence ROM keep-out
# ================================================================

# The ROM has no hierarchy left in the netlist: it is the fan-in of the
# instruction register back to the program counter's registers.
set rom_register {^u_solver\.ir\\?\[}

set frontier {}
foreach inst [$block getInsts] {
  if {[regexp $rom_register [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend frontier [[$inst findITerm D] getNet]
  }
}
if {$frontier eq {}} {
  error "spares: no instruction register matches $rom_register"
}

# fan-in cone up to registers
set rom_cells {}
set visited   {}
while {$frontier ne {}} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]} continue
    dict set rom_cells [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend frontier [$input getNet]
      }
    }
  }
}

# The cone also holds the program counter's fan-out buffers, out by the
# sequencer, so the box leaves out the outermost 1% of ROM cells on each
# side before the margin is added.
set rom_trim      0.01
set rom_margin_um 5.0

# trimmed box with margin
set xs {}
set ys {}
foreach name [dict keys $rom_cells] {
  lassign [[$block findInst $name] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {int($rom_trim * [llength $xs])}]
set high [expr {[llength $xs] - 1 - $low}]
set rom_box [list \
  [expr {max([$core xMin], [lindex $xs $low] - [um $rom_margin_um])}] \
  [expr {max([$core yMin], [lindex $ys $low] - [um $rom_margin_um])}] \
  [expr {min([$core xMax], [lindex $xs $high] + [um $rom_margin_um])}] \
  [expr {min([$core yMax], [lindex $ys $high] + [um $rom_margin_um])}]]
utl::info FLW 971 "spares: sequence ROM of [dict size $rom_cells] cells kept out, box [lmap value $rom_box {to_um $value}] um"

# ================================================================
# Group sites by bin
# ================================================================

# logic cells by bin
set bin_um   20.0
set columns  [expr {max(1, round(([$core xMax] - [$core xMin]) / double([um $bin_um])))}]
set bin_rows [expr {max(1, round(([$core yMax] - [$core yMin]) / double([um $bin_um])))}]
set bin_w    [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set bin_h    [expr {([$core yMax] - [$core yMin]) / double($bin_rows)}]

lassign $rom_box rom_x0 rom_y0 rom_x1 rom_y1
set bins {}
set counted 0
foreach inst [$block getInsts] {
  if {![logic_cell $inst] || [dict exists $rom_cells [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $rom_x0 && $x <= $rom_x1 && $y >= $rom_y0 && $y <= $rom_y1} continue
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_w))}]
  set bin_row [expr {min($bin_rows - 1, int(($y - [$core yMin]) / $bin_h))}]
  dict lappend bins [list $column $bin_row] [list $x $y]
  incr counted
}

# groups by largest remainder
set shares     {}
set remainders {}
set allotted   0
dict for {bin cells} $bins {
  set quota [expr {double($group_count) * [llength $cells] / $counted}]
  dict set shares $bin [expr {int($quota)}]
  incr allotted [expr {int($quota)}]
  lappend remainders [list $bin [expr {$quota - int($quota)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$group_count - $allotted - 1}]] {
  dict incr shares [lindex $item 0]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# one aim a slice of the bin
set targets {}
dict for {bin share} $shares {
  if {$share == 0} continue
  set cells [dict get $bins $bin]
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set cells [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $cells]
  for {set slice 0} {$slice < $share} {incr slice} {
    set part [lrange $cells [expr {$slice * [llength $cells] / $share}] [expr {($slice + 1) * [llength $cells] / $share - 1}]]
    lappend targets [list [median [lmap cell $part {lindex $cell 0}]] [median [lmap cell $part {lindex $cell 1}]]]
  }
}
set targets [lsort -integer -index 0 $targets]

# ================================================================
# Free sites by row
# ================================================================

# rows on one site grid
set site_rows   [$block getRows]
set site        [[lindex $site_rows 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set grid_origin [lindex [[lindex $site_rows 0] getOrigin] 0]

set row_spans  {}
set row_orient {}
foreach row $site_rows {
  set box [$row getBBox]
  if {([lindex [$row getOrigin] 0] - $grid_origin) % $site_width != 0} {
    error "spares: row [$row getName] is off the site grid of [[lindex $site_rows 0] getName]"
  }
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# blocked spans by row
set row_blocked {}
proc keep_out {x0 y0 x1 y1} {
  global row_spans row_blocked row_height
  foreach y [dict keys $row_spans] {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend row_blocked $y [list $x0 $x1]
    }
  }
}

# The floorplan's macro halo; its setting does not reach the placement
# stages.
set macro_halo_um 2.0

foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? [um $macro_halo_um] : 0}]
  keep_out [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
keep_out {*}$rom_box

# open spans of one row
proc free_spans {y} {
  global row_spans row_blocked
  if {![dict exists $row_spans $y]} {
    return {}
  }
  set pieces [dict get $row_spans $y]
  if {[dict exists $row_blocked $y]} {
    foreach span [dict get $row_blocked $y] {
      lassign $span b0 b1
      set left {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$b1 <= $p0 || $b0 >= $p1} {
          lappend left $piece
          continue
        }
        if {$p0 < $b0} {
          lappend left [list $p0 $b0]
        }
        if {$b1 < $p1} {
          lappend left [list $b1 $p1]
        }
      }
      set pieces $left
    }
  }
  return $pieces
}

# ================================================================
# Group placement
# ================================================================

# A group further than this from its aim means a blocked region, and
# fails the stage rather than landing elsewhere.
set group_reach_um 25.0

# nearest free pair of rows
proc group_site {group aim_x aim_y} {
  global row_spans row_height site_width grid_origin group_width group_reach_um
  set best {}
  foreach y [lsort -integer [dict keys $row_spans]] {
    set rise [expr {abs($y + $row_height - $aim_y)}]
    if {$rise > [um $group_reach_um]} continue
    foreach lower [free_spans $y] {
      foreach upper [free_spans [expr {$y + $row_height}]] {
        set a [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set b [expr {min([lindex $lower 1], [lindex $upper 1])}]
        set first [expr {$grid_origin + int(ceil(($a - $grid_origin) / double($site_width))) * $site_width}]
        set last  [expr {$grid_origin + int(floor(($b - $group_width - $grid_origin) / double($site_width))) * $site_width}]
        if {$first > $last} continue
        set x [expr {$grid_origin + round(($aim_x - $group_width / 2.0 - $grid_origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $first), $last)}]
        set cost [expr {abs($x + $group_width / 2.0 - $aim_x) + $rise}]
        if {$best eq {} || $cost < [lindex $best 2]} {
          set best [list $x $y $cost]
        }
      }
    }
  }
  if {$best eq {} || [lindex $best 2] > [um $group_reach_um]} {
    error "spares: group $group finds no free pair of rows within $group_reach_um um of ([to_um $aim_x], [to_um $aim_y]) um"
  }
  return [lrange $best 0 1]
}

# ================================================================
# Flop nets
# ================================================================

set scan_en [[$block findBTerm scan_en] getNet]

# The core clock is the net that clocks the most scan flops with no clock
# gate in front.
set clocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  dict incr clocked [$net getName]
}
set core_clock [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $clocked] 0]]
utl::info FLW 972 "spares: flops on [$core_clock getName], which clocks [dict get $clocked [$core_clock getName]] scan flops directly"

# ================================================================
# Groups
# ================================================================

set spare_prefix spare_
set group_gap_um 2.0

set groups      {}
set spare_flops {}
set group       0
foreach target $targets {
  incr group
  lassign [group_site $group {*}$target] x0 y0

  # cells on their sites
  set tie_net [odb::dbNet_create $block [format "%sg%02d_tie" $spare_prefix $group]]
  set members {}
  set gates {}
  for {set row 0} {$row < 2} {incr row} {
    set y [expr {$y0 + $row * $row_height}]
    set x $x0
    foreach cell [lindex $group_rows $row] {
      lassign $cell kind index master width
      set inst [odb::dbInst_create $block $master [format "%sg%02d_%s_%d" $spare_prefix $group $kind $index]]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members [list $kind $inst]
      incr x $width
    }
  }

  # inputs tied low, outputs open
  foreach member $members {
    set inst [lindex $member 1]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE_TIELOW"} {
        $iterm connect $tie_net
      } elseif {![$iterm isInputSignal] || $pin eq "SI"} {
        continue
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $core_clock
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_en
      } else {
        $iterm connect $tie_net
      }
    }
    if {[[$inst getMaster] isSequential]} {
      lappend spare_flops $inst
    } else {
      lappend gates $inst
    }
  }

  # A dont-touch flop stops the clock tree builder, so only the gates, the
  # tie and its net are held from repair. A change that takes a spare
  # clears these flags first: ODB refuses to disconnect a dont-touch net.
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  # group box and spacing
  set x1 [expr {$x0 + $group_width}]
  set y1 [expr {$y0 + 2 * $row_height}]
  lappend groups [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $members]
  keep_out [expr {$x0 - [um $group_gap_um]}] [expr {$y0 - [um $group_gap_um]}] \
           [expr {$x1 + [um $group_gap_um]}] [expr {$y1 + [um $group_gap_um]}]
}

# ================================================================
# Scan chain splices
# ================================================================

# next flops through buffers
proc scan_sinks {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {$frontier ne {}} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# A synchronizer's first stage keeps its own second stage behind it in the
# chain, so that link is never split.
set sync_first_stage first_stage

# chain links by second flop
set links   {}
set lengths {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set previous {}
  set length 0
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} break
    if {[llength $sinks] > 1} {
      error "spares: scan chain $chain forks after [expr {$previous eq {} ? "scan_in\[$chain\]" : [$previous getName]}]"
    }
    set flop [[lindex $sinks 0] getInst]
    if {$previous ne {} && [string first $sync_first_stage [$previous getName]] < 0} {
      dict set links [$flop getName] [list $chain {*}[$previous getLocation] {*}[$flop getLocation]]
    }
    set previous $flop
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  dict set lengths $chain $length
}
set chain_count $chain
if {$chain_count == 0 || [dict size $links] == 0} {
  error "spares: no stitched scan chain from scan_in\[0\]"
}

# least detour among the shorter chains
set chain_slack 2
set spare_chain {}
foreach spare $spare_flops {
  lassign [$spare getLocation] sx sy
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best {}
  dict for {next link} $links {
    lassign $link chain ax ay bx by
    if {[dict get $lengths $chain] > $shortest + $chain_slack} continue
    set detour [expr {abs($sx - $ax) + abs($sy - $ay) + abs($sx - $bx) + abs($sy - $by) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best eq {} || $detour < [lindex $best 1]} {
      set best [list $next $detour]
    }
  }
  if {$best eq {}} {
    error "spares: no scan link open for [$spare getName]"
  }
  set next [$block findInst [lindex $best 0]]
  lassign [dict get $links [lindex $best 0]] chain ax ay bx by

  # splice
  set next_si [$next findITerm SI]
  set net [$next_si getNet]
  $next_si disconnect
  [$spare findITerm SI] connect $net
  set scan_net [odb::dbNet_create $block "[$spare getName]_scan"]
  [$spare findITerm QN] connect $scan_net
  $next_si connect $scan_net

  dict set links [$spare getName] [list $chain $ax $ay $sx $sy]
  dict set links [$next getName] [list $chain $sx $sy $bx $by]
  dict incr lengths $chain
  dict set spare_chain [$spare getName] $chain

  # scan_tree.tcl rebuilds the scan_en tree over the marked loads only.
  odb::dbBoolProperty_create $spare scan_tree_load 1
}

# balance
set longest  [tcl::mathfunc::max {*}[dict values $lengths]]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
utl::info FLW 973 "spares: [llength $spare_flops] flops spliced, $chain_count chains of $shortest to $longest"
if {$longest - $shortest > 0.1 * $longest} {
  error "spares: chains of $shortest to $longest flops differ by over 10%"
}

# ================================================================
# Report
# ================================================================

set kinds [lmap {kind name count} $group_kinds {set kind}]

# header
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "# Spare cell groups, fixed after global placement"
puts $report "# names:       ${spare_prefix}g<group>_<type>_<n>"
puts $report "# masters:     [join [lmap {kind name count} $group_kinds {string cat $kind=$name}] {, }]"
puts $report "# mux:         ao22 with an inverter on the select; the library has no 2:1 mux"
puts $report "# ROM keep-out: [lmap value $rom_box {to_um $value}] um"
puts $report "# flop clock:  [$core_clock getName]"
puts $report ""
puts $report [format "%-6s %9s %9s %s %6s" group x_um y_um [join [lmap kind $kinds {format %5s $kind}] " "] total]

# groups and totals
set totals {}
set spare_count 0
foreach item $groups {
  lassign $item group x y members
  set counts {}
  foreach member $members {
    dict incr counts [lindex $member 0]
    dict incr totals [lindex $member 0]
  }
  set row [lmap kind $kinds {format %5d [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]}]
  puts $report [format "%-6d %9s %9s %s %6d" $group [to_um $x] [to_um $y] [join $row " "] [llength $members]]
  incr spare_count [llength $members]
}
set row [lmap kind $kinds {format %5d [dict get $totals $kind]}]
puts $report [format "%-6s %9s %9s %s %6d" total "" "" [join $row " "] $spare_count]

# flops by chain
puts $report ""
puts $report [format "%-24s %5s" flop chain]
dict for {name chain} $spare_chain {
  puts $report [format "%-24s %5d" $name $chain]
}
puts $report ""
puts $report "chains: [join [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}] { }]"
close $report

utl::info FLW 974 "spares: [llength $groups] groups, $spare_count cells ([join [lmap kind $kinds {string cat $kind " " [dict get $totals $kind]}] {, }]), 1% of $logic_count logic cells"
