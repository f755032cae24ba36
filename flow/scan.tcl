# ------------------------------------------------------------------
# scan.tcl
# Scan flop swap and stitching by location
# ------------------------------------------------------------------

# Sourced twice: after the floorplan, while no cell has a place, it swaps
# every DFFHQN for its SDFH twin; after the first global placement it
# stitches the chains. The reset synchronizer flops have an asynchronous
# clear and no twin, so they stay out of scan.

set ::scan_chains     12
set ::scan_first_name first_stage
set ::scan_last_name  second_stage

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_connect {inst term net} {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $term"
  }
  $iterm connect $net
}

# ================================================================
# Swap
# ================================================================

proc scan_swap {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_port_net scan_en]

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "scan: no SDFH${size}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        scan_connect $scan $term $net
      }
    }
    scan_connect $scan SE $scan_en
    incr swapped
  }

  # Synthesis ties the test enable of every clock gate that it infers;
  # scan needs it on scan_en, so that each chain shifts through the gate.
  set ties {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set tie [$iterm getNet]
    if {$tie eq $scan_en} continue
    $iterm disconnect
    $iterm connect $scan_en
    incr gates
    if {$tie ne "NULL"} {
      dict set ties [$tie getName] $tie
    }
  }

  # tie cells left with no load
  dict for {name tie} $ties {
    if {[llength [$tie getBTerms]] > 0} continue
    set drivers {}
    set loads 0
    foreach pin [$tie getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} continue
    foreach driver $drivers {
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $tie
  }
  utl::info FLW 923 "scan: test enable of $gates clock gates put on scan_en"

  set left 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
      incr left
    }
  }
  utl::info FLW 921 "scan: swapped $swapped flops, $left sequential cells left out"
  if {$swapped == 0} {
    error "scan: no DFFHQN to swap"
  }
}

# ================================================================
# Stitch
# ================================================================

# A chain is a list of units. A synchronizer's first stage is one unit with
# its own second stage behind it, so its output feeds that stage alone and
# no chain ends on it.
proc scan_units {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }

  set units {}
  set paired {}
  dict for {name inst} $flops {
    if {[string first $::scan_first_name $name] < 0} continue
    set last_name [string map [list $::scan_first_name $::scan_last_name] $name]
    if {![dict exists $flops $last_name]} {
      error "scan: $name has no $::scan_last_name beside it"
    }
    lappend units [list $inst [dict get $flops $last_name]]
    dict set paired $name 1
    dict set paired $last_name 1
  }
  dict for {name inst} $flops {
    if {![dict exists $paired $name]} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc scan_place {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list $x $y]
}

proc scan_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

proc scan_stitch {} {
  set units [scan_units]
  set total [scan_size $units]

  # Bands across the strip, equal in flop count, from south to north.
  set keyed {}
  foreach unit $units {
    lassign [scan_place $unit] x y
    lappend keyed [list $y $x $unit]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set chains {}
  set start 0
  set taken 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set goal [expr {round(double($total) * ($chain + 1) / $::scan_chains)}]
    set band {}
    while {$start < [llength $keyed] && ($taken < $goal || $chain == $::scan_chains - 1)} {
      set item [lindex $keyed $start]
      lappend band $item
      incr taken [llength [lindex $item 2]]
      incr start
    }

    # Out along the south half of the band and back along the north half,
    # so both ends lie at the west edge with the scan ports.
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach item [concat $outward $inward] {
      lappend order [lindex $item 2]
    }

    # No chain starts on a synchronizer's first stage either.
    set first -1
    for {set index 0} {$index < [llength $order]} {incr index} {
      if {[llength [lindex $order $index]] == 1} {
        set first $index
        break
      }
    }
    if {$first > 0} {
      set unit [lindex $order $first]
      set order [linsert [lreplace $order $first $first] 0 $unit]
    }
    lappend chains $order
  }

  set sizes {}
  set chain 0
  foreach order $chains {
    set net [scan_port_net "scan_in\[$chain\]"]
    set length 0
    foreach unit $order {
      foreach flop $unit {
        scan_connect $flop SI $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
          scan_connect $flop QN $net
        }
        incr length
      }
    }
    scan_end $chain $net
    lappend sizes $length
    incr chain
  }

  # The loads of scan_en and test_mode are marked, so that scan_tree.tcl
  # can tell them from the repeaters that placement adds.
  foreach port {scan_en test_mode} {
    foreach iterm [[scan_port_net $port] getITerms] {
      odb::dbBoolProperty_create [$iterm getInst] scan_tree_load 1
    }
  }

  set longest  [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  utl::info FLW 922 "scan: $total flops in $::scan_chains chains of $shortest to $longest"
  if {$longest - $shortest > 0.1 * $longest} {
    error "scan: chains of $shortest to $longest flops differ by over 10%"
  }
}

# The RTL ties each scan output low; the chain's last flop takes it over.
proc scan_end {chain net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port scan_out\[$chain\]"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set iterms [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $iterms] <= 1} {
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# ================================================================
# Step
# ================================================================

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  scan_swap
} else {
  scan_stitch
}
