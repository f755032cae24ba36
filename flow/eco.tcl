# ------------------------------------------------------------------
# eco.tcl
# SRAM clock trim and named changes on the routed layout
# ------------------------------------------------------------------

# Runs after the routed database is copied into the fill stage, which
# has no fill on this platform. With no trim and no named change the
# routed database passes through unchanged.
set eco_changes {}

# ================================================================
# Report
# ================================================================

set eco_report [file join $::env(REPORTS_DIR) eco.rpt]
set ::eco_channel [open $eco_report w]

proc eco_log {text} {
  puts $::eco_channel $text
  utl::info FLW 961 $text
}

proc eco_signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the greatest of the rising and falling slews that the timer reports
proc eco_pin_slew {pin corner} {
  with_output_to_variable text {
    report_slews -corner $corner -digits 2 $pin
  }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {$values eq {}} {
    error "eco: no slew for $pin at $corner in '$text'"
  }
  return [tcl::mathfunc::max {*}$values]
}

proc eco_worst_slew {net corner} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [eco_pin_slew [eco_pin_name $iterm] $corner])}]
  }
  return $worst
}

# ================================================================
# Parasitics
# ================================================================

proc eco_extract {tag} {
  set spef [file join $::env(RESULTS_DIR) eco_$tag.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_describe {net tag} {
  set driver [$net getFirstOutput]
  set driver_text none
  if {$driver ne "NULL"} {
    set driver_text "[eco_pin_name $driver] ([[[$driver getInst] getMaster] getName])"
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ($driver ne "NULL")}]
  eco_log [format "%-6s net %s: driver %s, %d loads, worst slew %.1f ps slow, %.1f ps fast" \
    $tag [$net getName] $driver_text $loads [eco_worst_slew $net slow] [eco_worst_slew $net fast]]
}

# ================================================================
# SRAM clock trim
# ================================================================

# The global-route stage aims each SRAM clock at its target. Here the
# routed arrivals are measured on extracted parasitics, and a macro more
# than eco_trim_ps off its target gets the nearest pair of buffer
# flavours that keeps eco_hold_floor_ps of hold slack into the SRAM.
# The flavours share footprint and pins, so nothing is routed again.
# The span of sram_trim.tcl leaves 5 ps of the skew aim to the routed
# tree, and a 1 GHz trial put a hypothesis macro 6 ps before its target,
# so misses of more than 4 ps are trimmed.
set eco_trim_ps       4.0
set eco_hold_floor_ps 10.0

source [file join [file dirname [info script]] sram_trim.tcl]
eco_log "ECO on [file join $::env(RESULTS_DIR) 5_route.odb]: SRAM clock trim, [llength $eco_changes] named changes"
set_propagated_clock [all_clocks]
eco_extract routed
lassign [sram_jobs slow] tree_latest sram_jobs
eco_log [format "latest register of the tree %.1f ps at SS, trim beyond %.1f ps, hold floor %.1f ps" \
  $tree_latest $eco_trim_ps $eco_hold_floor_ps]

proc eco_sram_table {jobs tag} {
  eco_log [format "%-6s %-44s %7s %7s %7s %7s %7s %7s %-6s" $tag SRAM target clock window clock_ff window_ff \
    hold cells]
  foreach job $jobs {
    set name [lindex $job 0]
    lassign [sram_buffers $name] far near
    lassign [sram_measure $job slow] clock earliest latest window
    lassign [sram_measure $job fast] clock_fast earliest_fast latest_fast window_fast
    eco_log [format "%-6s %-44s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %-6s" $tag [string map {\\ {}} $name] \
      [lindex $job 2] $clock $window $clock_fast $window_fast [sram_hold_slack $name] \
      [sram_flavour $far]/[sram_flavour $near]]
  }
}

eco_sram_table $sram_jobs before
set trimmed [sram_trim $sram_jobs slow $eco_trim_ps $eco_hold_floor_ps]
eco_log "[llength $trimmed] SRAM clocks trimmed[expr {$trimmed eq {} ? {} : ": [string map {\\ {}} $trimmed]"}]"
if {$trimmed ne {}} {
  eco_sram_table $sram_jobs after
}

# ================================================================
# SRAM clock delay
# ================================================================

# A macro that the trim leaves more than eco_delay_ps early has run out
# of slower flavours: in the first gated trials a routed SRAM clock came
# out up to 18 ps earlier than the global routes foretold. Such a macro
# gets one more buffer beside its near buffer, on the long wire's end,
# and the trim runs again. Only the two nets of the new buffer are routed
# again. A trial that hung the macros on later tree nets instead routed
# those tree nets again and moved the latest register by 7 ps. The
# buffer added 16 to 37 ps in a trial, too much for misses of 4 to 6 ps.
set eco_delay_cell  BUFx2_ASAP7_75t_R
set eco_delay_ps    8.0

set delayed {}
foreach job $sram_jobs {
  lassign $job name interface target
  set error [expr {[sram_arrival $name/clk slow] - $target}]
  if {$error >= -$eco_delay_ps} {
    continue
  }
  lappend delayed [list $name $error]
}

if {$delayed ne {}} {
  set block [ord::get_db_block]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental
  set touched {}
  set added {}
  foreach item $delayed {
    lassign $item name error
    lassign [sram_buffers $name] far near
    set base [sram_buffer_base $name]
    set wire_net [[$near findITerm A] getNet]
    set kept [list [$far isDoNotTouch] [$near isDoNotTouch] [$wire_net isDoNotTouch]]
    $far setDoNotTouch 0
    $near setDoNotTouch 0
    $wire_net setDoNotTouch 0
    set inst [insert_buffer -net [$wire_net getName] -buffer_cell $eco_delay_cell \
      -buffer_name ${base}_delay -net_name ${base}_delay_net]
    $far setDoNotTouch [lindex $kept 0]
    $near setDoNotTouch [lindex $kept 1]
    $wire_net setDoNotTouch [lindex $kept 2]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    lappend added [$inst getName]
    lappend touched $wire_net [[$near findITerm A] getNet]
    eco_log [format "delay %s: %+.1f ps from target, %s on the wire to %s" [string map {\\ {}} $name] $error \
      [$inst getName] [$near getName]]
  }

  # Only the new buffers are legalized; every other cell stays locked.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement [lsort -unique $fillers]
  global_connect

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[eco_signal_net [$iterm getNet]]} {
        lappend touched [$iterm getNet]
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_log "[llength $added] SRAM clocks delayed by a buffer, [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $::env(REPORTS_DIR) eco_delay_drc.rpt] -verbose 1

  eco_extract delayed
  lassign [sram_jobs slow] tree_latest sram_jobs
  set trimmed [concat $trimmed [sram_trim $sram_jobs slow $eco_trim_ps $eco_hold_floor_ps]]
  eco_log [format "latest register of the tree %.1f ps at SS after the delays" $tree_latest]
  eco_sram_table $sram_jobs delayed
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# ================================================================
# Changes
# ================================================================

# Each change resizes or swaps a cell (same pins) or buffers a net
# after its driver. The touched nets are routed again and the stage's
# database written anew.
#
#   resize INSTANCE CELL
#   swap   INSTANCE CELL
#   buffer NET CELL

if {[llength $eco_changes] > 0} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]

  # The functional constraints hold these constant, and the timer then
  # gives their nets no slew.
  unset_case_analysis [get_ports {scan_en test_mode}]

  # nets that the changes touch, before any change
  set watched {}
  foreach change $eco_changes {
    lassign $change kind name cell
    switch -- $kind {
      resize -
      swap {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "eco: no instance $name"
        }
        foreach iterm [$inst getITerms] {
          if {[eco_signal_net [$iterm getNet]]} {
            lappend watched [$iterm getNet]
          }
        }
      }
      buffer {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: no net $name"
        }
        lappend watched $net
      }
      default {
        error "eco: unknown change $kind"
      }
    }
  }
  set watched [lsort -unique $watched]

  eco_extract before
  foreach net $watched {
    eco_describe $net before
  }

  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }

  global_route -start_incremental

  set added {}
  foreach change $eco_changes {
    lassign $change kind name cell
    switch -- $kind {
      resize -
      swap {
        # a cell kept from repair may still be changed by name here
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {![replace_cell $name $cell]} {
          error "eco: $name can't become $cell"
        }
        $inst setDoNotTouch $kept
        eco_log "$kind $name: $old to $cell"
      }
      buffer {
        set inst [insert_buffer -net $name -buffer_cell $cell -buffer_name eco_buffer -net_name eco_net]
        lappend added $inst
        eco_log "buffer $name: [$inst getName] ($cell)"
      }
    }
  }

  # Only the changed cells move: the rest stay locked while they are
  # legalized.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations [$inst getName]]} {
      set changed 0
      foreach change $eco_changes {
        if {[lindex $change 1] eq [$inst getName]} {
          set changed 1
        }
      }
      if {!$changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement [lsort -unique $fillers]
  global_connect

  # every net on a cell that changed or moved is routed again
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]}]
    set changed [expr {[lsearch -exact -index 1 $eco_changes $name] >= 0}]
    if {!$moved && !$changed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[eco_signal_net $net]} {
        lappend rerouted $net
      }
    }
  }
  foreach net [concat $watched $rerouted] {
    lappend rerouted $net
  }
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_log "[llength $rerouted] nets routed again"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] -verbose 1

  eco_extract after
  foreach net $watched {
    eco_describe $net after
  }
  foreach inst $added {
    eco_describe [[$inst findITerm Y] getNet] after
  }

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
} elseif {$trimmed ne {}} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

source [file join [file dirname [info script]] vt_recovery.tcl]

close $::eco_channel
