# ------------------------------------------------------------------
# scan_tree.tcl
# Planned buffer trees for scan_en and test_mode
# ------------------------------------------------------------------

# Both inputs are constant in the functional constraints, so the timer
# gives their nets no slew, and the placer's repair left a tree of
# inverters sized for nothing (an INVx1 on ten scan enables reached
# 0.325 ns at the slow corner once routed). The placer's tree is taken
# out here and a tree built by recursive bisection of the loads takes
# its place, sized for the 10 ns shift clock at the slow corner. The
# resize stage that follows repairs these nets with the inputs free,
# and repair.tcl then keeps later repair off them.

set ::scan_tree_ports    {scan_en test_mode}
set ::scan_tree_leaf_max 24
set ::scan_tree_node_max 8

# Each level may span twice the distance of the one below, up to the
# longest span, and its cell follows. The last cell serves every higher
# level. The port reaches the root through repeaters at most one repeater
# pitch apart.
set ::scan_tree_leaf_span_um   40
set ::scan_tree_max_span_um    160
set ::scan_tree_repeater_um    100
set ::scan_tree_cells          {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set ::scan_tree_root_cell      BUFx16f_ASAP7_75t_R
set ::scan_tree_repeater_cell  BUFx12f_ASAP7_75t_R

# ================================================================
# Loads behind the placer's buffers
# ================================================================

proc scan_tree_inverting {master} {
  return [string match INV* [$master getName]]
}

proc scan_tree_load {inst} {
  return [expr {[odb::dbBoolProperty_find $inst scan_tree_load] ne "NULL"}]
}

proc scan_tree_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# Every load that scan.tcl marked is moved to the port net, and the
# repeaters in front of them go. A load that would see the inverted port
# fails it.
proc scan_tree_flatten {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set frontier [list [list $port_net 0]]
  set loads {}
  set repeaters {}
  while {$frontier ne {}} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![scan_tree_load $inst]} {
        if {![scan_tree_repeater $inst]} {
          error "scan tree: [$inst getName] is neither a marked load nor a repeater"
        }
        lappend repeaters $inst
        set output [[$inst findITerm Y] getNet]
        set flip [expr {$inverted ^ [scan_tree_inverting [$inst getMaster]]}]
        lappend frontier [list $output $flip]
      } else {
        if {$inverted} {
          error "scan tree: [$inst getName]/[[$iterm getMTerm] getName] sees $port inverted"
        }
        lappend loads $iterm
      }
    }
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $port_net} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $loads {
    $iterm connect $port_net
  }
  utl::info FLW 954 "scan tree: $port has [llength $loads] loads, [llength $repeaters] placed repeaters removed"
  return $loads
}

# ================================================================
# Bisection
# ================================================================

# Items are {x y payload}. A group is cut while it holds too many items
# or spans too far, each cut halving the longer side of its box.
proc scan_tree_split {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [scan_tree_split [lrange $sorted $half end] $limit $span]]
}

proc scan_tree_center {items} {
  set count [llength $items]
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc scan_tree_buffer {port level index master x y input} {
  set block [ord::get_db_block]
  set name "${port}_tree_${level}_$index"
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $output
  if {$input ne {}} {
    [$inst findITerm A] connect $input
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $output]
}

# ================================================================
# Tree
# ================================================================

proc scan_tree_build {port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set loads [scan_tree_flatten $port]
  set port_net [[$block findBTerm $port] getNet]

  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $x $y $iterm]
  }

  # leaves drive the loads
  set span [expr {$::scan_tree_leaf_span_um * [$block getDbUnitsPerMicron]}]
  set level 0
  set index 0
  set nodes {}
  set master [$db findMaster [lindex $::scan_tree_cells 0]]
  foreach group [scan_tree_split $items $::scan_tree_leaf_max $span] {
    lassign [scan_tree_center $group] x y
    lassign [scan_tree_buffer $port $level $index $master $x $y {}] inst output
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $output
    }
    lappend nodes [list $x $y $inst]
    incr index
  }
  set counts [list [llength $nodes]]

  # upper levels until one node is left
  set max_span [expr {$::scan_tree_max_span_um * [$block getDbUnitsPerMicron]}]
  while {[llength $nodes] > 1} {
    incr level
    set span [expr {min($span * 2, $max_span)}]
    set index 0
    set groups [scan_tree_split $nodes $::scan_tree_node_max $span]
    if {[llength $groups] == [llength $nodes]} {
      set groups [scan_tree_split $nodes $::scan_tree_node_max [expr {2 * $max_span}]]
    }
    set cell [lindex $::scan_tree_cells [expr {min($level, [llength $::scan_tree_cells] - 1)}]]
    if {[llength $groups] == 1} {
      set cell $::scan_tree_root_cell
    }
    set master [$db findMaster $cell]
    set parents {}
    foreach group $groups {
      lassign [scan_tree_center $group] x y
      lassign [scan_tree_buffer $port $level $index $master $x $y {}] inst output
      foreach item $group {
        [[lindex $item 2] findITerm A] connect $output
      }
      lappend parents [list $x $y $inst]
      incr index
    }
    set nodes $parents
    lappend counts [llength $nodes]
  }

  # repeaters from the port to the root
  set root [lindex $nodes 0 2]
  lassign [lindex $nodes 0] root_x root_y
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
  set pitch [expr {$::scan_tree_repeater_um * [$block getDbUnitsPerMicron]}]
  set repeaters [expr {int(ceil(double($distance) / $pitch))}]
  set master [$db findMaster $::scan_tree_repeater_cell]
  set input $port_net
  incr level
  for {set index 0} {$index < $repeaters} {incr index} {
    set x [expr {$port_x + ($root_x - $port_x) * $index / $repeaters}]
    set y [expr {$port_y + ($root_y - $port_y) * $index / $repeaters}]
    lassign [scan_tree_buffer $port $level $index $master $x $y $input] inst input
  }
  [$root findITerm A] connect $input
  lappend counts $repeaters
  utl::info FLW 952 "scan tree: $port drives [llength $loads] loads through [join $counts { + }] buffers, root to port"
}

# ================================================================
# Step
# ================================================================

foreach port $::scan_tree_ports {
  scan_tree_build $port
}

# The stock repair that follows sees these nets only with the ports free.
unset_case_analysis [get_ports $::scan_tree_ports]
