# ------------------------------------------------------------------
# eco.tcl
# Named changes on the routed layout
# ------------------------------------------------------------------

# Runs after the routed database is copied into the fill stage, which
# has no fill on this platform. Each change resizes or swaps a cell
# (same pins) or buffers a net after its driver. The touched nets are
# routed again and the stage's database written anew; with no change
# the routed database passes through unchanged.
#
#   resize INSTANCE CELL
#   swap   INSTANCE CELL
#   buffer NET CELL

# The hypothesis macro 0's clock arrived 204 ps at the slow corner, 87 ps
# before the latest register: its buffers picked at the tree stage came
# out 23 ps faster once routed. Both buffers go to the regular Vt, which
# keeps their footprint and wires.
set eco_changes {
  {swap u_hyp_store_g_macro_0__u_sram_u_macro_clock_far BUFx12f_ASAP7_75t_R}
  {swap u_hyp_store_g_macro_0__u_sram_u_macro_clock_near BUFx4f_ASAP7_75t_R}
}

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
# Changes
# ================================================================

eco_log "ECO on [file join $::env(RESULTS_DIR) 5_route.odb]: [llength $eco_changes] changes"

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
}

close $::eco_channel
