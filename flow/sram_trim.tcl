# ------------------------------------------------------------------
# sram_trim.tcl
# SRAM clock targets and threshold-voltage trim
# ------------------------------------------------------------------

# ================================================================
# Targets
# ================================================================

# The lead is taken on the latest interface register. The skew check
# counts every SRAM pin against the latest register of the whole tree,
# so no target lies more than sram_tree_span_ps before that register:
# the revision's skew aim of 40 ps less 5 ps for the routed tree and the
# trim steps. With 55 ps the west macros' leads put the skew at 42 ps in
# a 1 GHz trial, the registers themselves spreading over 32 ps.
set ::sram_lead_ps       25.0
set ::sram_tree_span_ps  35.0
set ::sram_flavours      {SL L R}

proc sram_buffer_base {inst_name} {
  return "[string map {. _ [ _ ] _ \\ {}} $inst_name]_clock"
}

proc sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# registers that drive the SRAM's inputs or capture its read data
proc sram_interface_pins {inst_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[string match */CLK $name]} {
        lappend pins $name
      }
    }
  }
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name $end]
      if {[string first / $name] >= 0} {
        lappend pins "[string range $name 0 [string last / $name]]CLK"
      }
    }
  }
  return [lsort -unique $pins]
}

# late arrival of the rising clock at one scene
proc sram_arrival {pin_name scene} {
  with_output_to_variable text {
    report_arrival -scene $scene $pin_name
  }
  if {![regexp {\(clk \^\) r [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
    error "sram: no clock arrival at $pin_name ($scene) in '$text'"
  }
  return $late
}

# Registers clocked by clk alone; those behind the test clock mux take
# pclk in this mode.
proc sram_tree_latest {scene} {
  set macros [dict create]
  foreach inst [sram_macros] {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
  set latest -1e9
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[dict exists $macros [string map {\\ {}} [get_full_name [get_property $pin instance]]]]} {
      continue
    }
    if {[lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] ne "clk"} {
      continue
    }
    set latest [expr {max($latest, [sram_arrival [get_full_name $pin] $scene])}]
  }
  return $latest
}

# one record a macro: name, interface pins, target
proc sram_jobs {scene} {
  set tree_latest [sram_tree_latest $scene]
  set jobs {}
  foreach inst [sram_macros] {
    set name [$inst getName]
    set interface [sram_interface_pins $name]
    if {$interface eq {}} {
      error "sram: $name has no interface registers"
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $interface {sram_arrival $pin $scene}]]
    set target [expr {max($latest - $::sram_lead_ps, $tree_latest - $::sram_tree_span_ps)}]
    lappend jobs [list $name $interface $target]
  }
  return [list $tree_latest $jobs]
}

# clock, earliest and latest interface register, window
proc sram_measure {job scene} {
  lassign $job name interface target
  set clock [sram_arrival $name/clk $scene]
  set arrivals [lmap pin $interface {sram_arrival $pin $scene}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set window   [expr {max($latest - $clock, $clock - $earliest)}]
  return [list $clock $earliest $latest $window]
}

# worst hold slack into the SRAM's inputs
proc sram_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# ================================================================
# Threshold-voltage trim
# ================================================================

proc sram_buffers {name} {
  set block [ord::get_db_block]
  set base [sram_buffer_base $name]
  set far  [$block findInst ${base}_far]
  set near [$block findInst ${base}_near]
  if {$far eq "NULL" || $near eq "NULL"} {
    error "sram: clock buffers of $name not found"
  }
  return [list $far $near]
}

proc sram_flavour {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

proc sram_set_flavour {inst flavour} {
  set master [[$inst getMaster] getName]
  set cell [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour]
  if {$cell eq $master} {
    return
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![replace_cell [$inst getName] $cell]} {
    error "sram: [$inst getName] can't become $cell"
  }
  $inst setDoNotTouch $kept
}

# Every pair of flavours of the two buffers is timed on all macros at
# once, and each macro keeps the pair nearest its target. The flavours
# share a footprint and pins, so placement and wires stay as they are.
# A pair that leaves less hold slack into the SRAM than hold_floor is
# passed over where no repair follows. Returns the macros changed.
proc sram_trim {jobs scene tolerance hold_floor} {
  set pairs {}
  foreach far $::sram_flavours {
    foreach near $::sram_flavours {
      lappend pairs [list $far $near]
    }
  }
  set todo {}
  foreach job $jobs {
    lassign $job name interface target
    lassign [sram_buffers $name] far near
    set clock [sram_arrival $name/clk $scene]
    set start [list [sram_flavour $far] [sram_flavour $near]]
    if {abs($clock - $target) > $tolerance} {
      lappend todo [list $job $far $near $start]
    }
  }
  if {$todo eq {}} {
    return {}
  }

  set results [dict create]
  foreach pair $pairs {
    foreach item $todo {
      lassign $item job far near start
      sram_set_flavour $far [lindex $pair 0]
      sram_set_flavour $near [lindex $pair 1]
    }
    foreach item $todo {
      lassign $item job far near start
      lassign $job name interface target
      dict lappend results $name [list $pair [sram_arrival $name/clk $scene] [sram_hold_slack $name]]
    }
  }

  set changed {}
  foreach item $todo {
    lassign $item job far near start
    lassign $job name interface target
    set best $start
    set best_cost 1e9
    foreach result [dict get $results $name] {
      lassign $result pair clock hold
      if {$hold < $hold_floor && $pair ne $start} {
        continue
      }
      set steps [expr {[lsearch $::sram_flavours [lindex $pair 0]] + [lsearch $::sram_flavours [lindex $pair 1]]}]
      set cost [expr {abs($clock - $target) + 0.1 * $steps}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $pair
      }
    }
    sram_set_flavour $far [lindex $best 0]
    sram_set_flavour $near [lindex $best 1]
    if {$best ne $start} {
      lappend changed $name
    }
  }
  return $changed
}

# ================================================================
# Tree nets and picks
# ================================================================

# A macro's clock is taken from a net of the ungated tree through two
# buffers. Its arrival is modelled as the tree net's driver arrival, a
# base for the two buffers and a delay for each micron of the long wire.
set ::sram_base_ps   45.0
set ::sram_ps_per_um 0.4

# Nets of the ungated tree; the SRAMs' own buffers drive no tree net.
proc sram_tree_nets {} {
  set block [ord::get_db_block]
  set tree_nets {}
  set frontier [list [[$block findBTerm clk] getNet]]
  while {$frontier ne {}} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match *_clock_far [$inst getName]] || [string match *_clock_near [$inst getName]]} {
        continue
      }
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
  return $tree_nets
}

proc sram_candidates {nets} {
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lappend candidates [list $net [sram_arrival $pin slow] $x $y]
  }
  return $candidates
}

proc sram_distance_um {x0 y0 x1 y1} {
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sram_model {candidate x y} {
  lassign $candidate net arrival net_x net_y
  return [expr {$arrival + $::sram_base_ps + $::sram_ps_per_um * [sram_distance_um $net_x $net_y $x $y]}]
}

proc sram_hang {far net x y} {
  set kept [$far isDoNotTouch]
  $far setDoNotTouch 0
  set input [$far findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $far setLocation $x $y
  $far setDoNotTouch $kept
}
