# ------------------------------------------------------------------
# vt_recovery.tcl
# Threshold-voltage recovery on closed data paths
# ------------------------------------------------------------------

# Sourced by eco.tcl on the extracted, trimmed database, in mode func.
# Sign-off read better than the flow's final report on the worst path in
# both 1 GHz records (trial B +74.1 against +66.5 ps, release 3.0 +86.4
# against +80.8 ps), so no loss is added to the setup aim of +20 ps. The
# margin keeps 10 ps beyond the aim all the same, because the swaps leave
# thousands of paths near it, and the two timers were compared on the
# worst path alone.
set vt_margin_ps      30.0
set vt_guard_ps       10.0

# HOLD_SLACK_MARGIN of the repair, which the fill stage doesn't export
set vt_hold_margin_ps 20.0
set ::vt_flavours     {SL L R}

# ================================================================
# Figures
# ================================================================

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return {}
}

# standard cells by flavour, fill and decap excluded
proc vt_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr total
    set flavour [vt_flavour $name]
    if {$flavour ne {}} {
      dict incr counts $flavour
    }
  }
  return [list $total $counts]
}

proc vt_log_counts {tag} {
  lassign [vt_counts] total counts
  eco_log [format "%-6s cells %d: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" $tag $total \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}]]
}

proc vt_worst {delay scene {from {}}} {
  set worst 1e9
  foreach path [find_timing_paths {*}$from -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  if {$worst == 1e9} {
    error "vt: no $delay path at $scene"
  }
  return $worst
}

# leakage of the standard cells, macros taken off, in mW
proc vt_leakage {scene} {
  with_output_to_variable text {
    report_power -scene $scene -digits 4
  }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    error "vt: no leakage at $scene in '$text'"
  }
  return [expr {1000.0 * ($total - $macro)}]
}

proc vt_log_timing {tag mode {from {}}} {
  eco_log [format "%-6s %-5s setup %.1f ps at SS, %.1f ps at FF; hold %.1f ps at FF, %.1f ps at SS%s" $tag $mode \
    [vt_worst max slow $from] [vt_worst max fast $from] [vt_worst min fast $from] [vt_worst min slow $from] \
    [expr {$from eq {} ? {} : ", from registers"}]]
}

# ================================================================
# Candidates
# ================================================================

# The clock network is traced from the ports through every cell but
# the registers and macros, so the test clock mux and the clock gates
# are found by connection and not by name.
set block [ord::get_db_block]
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_cells [dict create]
set frontier {}
foreach port {clk pclk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {$frontier ne {}} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [dict exists $clock_cells $name] || [$master isBlock]} {
      continue
    }
    if {[dict exists $registers [string map {\\ {}} $name]] && ![string match ICG* [$master getName]]} {
      continue
    }
    dict set clock_cells $name 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# Each candidate keeps its output pins for the slack queries.
set db [ord::get_db]
set candidates {}
set ::vt_instances [dict create]
set skipped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set flavour [vt_flavour $master_name]
  set reason {}
  if {$flavour eq {} || [$master isBlock]} {
    continue
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} $master_name]} {
    continue
  } elseif {[dict exists $clock_cells $name]} {
    set reason clock
  } elseif {[regexp {^(SDFH|DFF|ICG)} $master_name] || [dict exists $registers [string map {\\ {}} $name]]} {
    set reason register
  } elseif {[string match spare_* $name]} {
    set reason spare
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } elseif {$flavour eq "R"} {
    set reason rvt
  }
  if {$reason ne {}} {
    dict incr skipped $reason
    continue
  }
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {$pins eq {}} {
    dict incr skipped no_output
    continue
  }
  lappend candidates [list $inst $pins]
  dict set ::vt_instances [string map {\\ {}} $name] $inst
}
eco_log "VT recovery: margin $vt_margin_ps ps, guard $vt_guard_ps ps, hold margin $vt_hold_margin_ps ps;\
 [dict size $clock_cells] clock network cells, [llength $candidates] candidates; kept: $skipped"

# ================================================================
# Swaps
# ================================================================

# worst slack through a cell over every scene of the mode
proc vt_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack ne "" && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# the next flavour up that exists with the same footprint
proc vt_next_master {inst} {
  set master [$inst getMaster]
  set flavour [vt_flavour [$master getName]]
  set index [lsearch $::vt_flavours $flavour]
  foreach next [lrange $::vt_flavours [expr {$index + 1}] end] {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$next]
    set target [[ord::get_db] findMaster $name]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */$name]] < $::vt_corner_count} {
      continue
    }
    return $target
  }
  return NULL
}

# a target must be in the libraries of every corner
set ::vt_corner_count [llength [get_lib_cells */NAND2x1_ASAP7_75t_L]]

set before_setup_slow [vt_worst max slow]
set before_hold_fast  [vt_worst min fast]
vt_log_counts before
vt_log_timing before func
set leakage_before [list [vt_leakage slow] [vt_leakage fast]]

# The first master of each swapped cell, and the cells that went back
# once and stay where they are.
set original [dict create]
set frozen   [dict create]

proc vt_undo {inst masters frozen_name} {
  upvar $frozen_name frozen
  $inst swapMaster [dict get $masters $inst]
  dict set frozen $inst 1
}

# Cells of more slack move first. A cell moves with a chance that grows
# with its slack beyond margin and guard, so that the cells of one path
# don't all take their step in the same round and spend the path's slack
# several times over.
expr {srand(31)}
set ramp_ps 300.0
for {set round 1} {$round <= 12} {incr round} {
  set moved [dict create]
  foreach candidate $candidates {
    lassign $candidate inst pins
    if {[dict exists $frozen $inst]} {
      continue
    }
    set excess [expr {[vt_slack $pins slack_max] - $vt_margin_ps - $vt_guard_ps}]
    if {$excess <= 0 || rand() > $excess / $ramp_ps} {
      continue
    }
    set target [vt_next_master $inst]
    if {$target eq "NULL"} {
      continue
    }
    if {![dict exists $original $inst]} {
      dict set original $inst [$inst getMaster]
    }
    dict set moved $inst [list [$inst getMaster] $pins]
    $inst swapMaster $target
  }
  if {[dict size $moved] == 0} {
    break
  }

  # Each cell of this round under the margin takes its step back. The
  # slacks are read again after each pass, since one step back can lift
  # the others on its path.
  set undone 0
  while 1 {
    set failing {}
    dict for {inst record} $moved {
      if {![dict exists $frozen $inst] && [vt_slack [lindex $record 1] slack_max] < $vt_margin_ps} {
        lappend failing $inst
      }
    }
    if {$failing eq {}} {
      break
    }
    foreach inst $failing {
      $inst swapMaster [lindex [dict get $moved $inst] 0]
      dict set frozen $inst 1
    }
    incr undone [llength $failing]
  }
  eco_log [format "round %d: %d cells moved up, %d back, worst setup %.1f ps at SS" $round \
    [expr {[dict size $moved] - $undone}] $undone [vt_worst max slow]]
}

# A swap also loads its input nets a little, so a path can fall under the
# margin without passing a swapped cell. The swapped loads of its nets go
# back to their first masters.
proc vt_path_loads {path swapped} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        set name [string map {\\ {}} [get_full_name [get_property $load instance]]]
        if {[dict exists $::vt_instances $name]} {
          set inst [dict get $::vt_instances $name]
          if {[dict exists $swapped $inst]} {
            lappend found $inst
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc vt_repair {delay scene floor original_name frozen_name {from {}}} {
  upvar $original_name original $frozen_name frozen
  set undone 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set paths [find_timing_paths {*}$from -path_delay $delay -scenes $scene -slack_max $floor -group_path_count 50 \
      -endpoint_path_count 1]
    set insts {}
    foreach path $paths {
      lappend insts {*}[vt_path_loads $path $original]
    }
    set insts [lsort -unique $insts]
    if {$insts eq {}} {
      break
    }
    foreach inst $insts {
      vt_undo $inst $original frozen
      set original [dict remove $original $inst]
    }
    incr undone [llength $insts]
  }
  return $undone
}

dict for {inst master} $original {
  if {[$inst getMaster] eq $master} {
    set original [dict remove $original $inst]
  }
}

set setup_floor [expr {min($vt_margin_ps, $before_setup_slow)}]
set undone [vt_repair max slow $setup_floor original frozen]
eco_log "setup under $setup_floor ps at SS: $undone swaps undone"

# Hold can only gain on a slowed path, but the flow's hold margin is
# checked again at FF, and a path that lost hold under it goes back.
set hold_floor [expr {min($vt_hold_margin_ps, $before_hold_fast)}]
set undone [vt_repair min fast $hold_floor original frozen]
eco_log "hold under $hold_floor ps at FF: $undone swaps undone"

vt_log_timing after func
set leakage_after [list [vt_leakage slow] [vt_leakage fast]]

# ================================================================
# Mode shift
# ================================================================

# The session holds one mode. Mode shift replaces func's constraints
# for its check, the swaps are taken back for its figures before, and
# any swap under the hold margin of shift at FF is undone. Read here,
# with the tree's arrivals unknown to it, shift.sdc times the ports from
# the clock edge at the port and not from the registers' mean arrival,
# which puts every port path about 170 ps under its sign-off hold. Mode
# shift is therefore judged on the paths from registers, and the port
# paths are only reported.
set shift_sdc [file join [file dirname [file dirname [info script]]] constraints shift.sdc]
set shift_swaps [dict create]
dict for {inst master} $original {
  dict set shift_swaps $inst [$inst getMaster]
}
set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

dict for {inst master} $original {
  $inst swapMaster $master
}
set from_registers [list -from [all_registers -clock_pins]]
set shift_hold_before [vt_worst min fast $from_registers]
vt_log_timing before shift
vt_log_timing before shift $from_registers
dict for {inst master} $shift_swaps {
  $inst swapMaster $master
}
set hold_floor [expr {min($vt_hold_margin_ps, $shift_hold_before)}]
set undone [vt_repair min fast $hold_floor original frozen $from_registers]
eco_log "shift hold under $hold_floor ps at FF: $undone swaps undone"
set undone [vt_repair max slow $vt_margin_ps original frozen]
eco_log "shift setup under $vt_margin_ps ps at SS: $undone swaps undone"
vt_log_timing after shift
vt_log_timing after shift $from_registers

# ================================================================
# Result
# ================================================================

vt_log_counts after
eco_log "[dict size $original] cells swapped to a higher threshold voltage"
eco_log [format "leakage of standard cells %.4f mW at SS, %.4f mW at FF before; %.4f mW at SS, %.4f mW at FF after" \
  {*}$leakage_before {*}$leakage_after]

if {[dict size $original] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
