# ------------------------------------------------------------------
# setup_screen.tcl
# Setup endpoints under a slack screen, by unit
# ------------------------------------------------------------------

# Placed layouts are read with ideal clocks and placement parasitics,
# routed ones with the tree propagated and their SPEF.
foreach name {CHECK_DEF CHECK_SDC PLATFORM_DIR SCREEN_PS SCREEN_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
set platform $::env(PLATFORM_DIR)
set screen_ps $::env(SCREEN_PS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach macro $sram_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, propagated clocks"
} else {
  read_sdc $::env(CHECK_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ================================================================
# Slack histogram
# ================================================================

# Every register and port endpoint of clk, worst path each.
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1000] {
  if {[get_full_name [get_property $path endpoint_clock]] eq "clk"} {
    lappend paths $path
  }
}
if {[llength $paths] == 0} {
  puts "FAIL no setup path of clk"
  exit 1
}
set bins [dict create]
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set bin [expr {int(floor($slack / 20.0)) * 20}]
  dict incr bins $bin
}

# ================================================================
# Endpoints under the screen
# ================================================================

proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] ./]
  set unit {}
  foreach part $parts {
    if {![string match u_* $part]} {
      break
    }
    lappend unit $part
  }
  if {$unit eq {}} {
    return top
  }
  return [join $unit .]
}

set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= $screen_ps} {
    continue
  }
  set depth 0
  set wire 0.0
  set last {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set xy {}
    if {[string first / $name] >= 0} {
      set inst [$block findInst [string range $name 0 [string last / $name]-1]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [string last / $name]+1 end]]
        if {$iterm ne "NULL"} {
          lassign [$iterm getAvgXY] found x y
          set xy [list $x $y]
          if {[$iterm isOutputSignal]} {
            incr depth
          }
        }
      }
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        lassign [$bterm getFirstPinLocation] found x y
        set xy [list $x $y]
      }
    }
    if {$xy ne {} && $last ne {}} {
      set wire [expr {$wire + (abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])) \
        / double($micron)}]
    }
    if {$xy ne {}} {
      set last $xy
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set arrival [get_property [lindex $points end] arrival]
  lappend rows [list $slack [unit_of $start] [unit_of $end] $depth $wire $arrival $start $end]
}

# ================================================================
# Report
# ================================================================

# ================================================================
# Clock gate enables
# ================================================================

# An inferred gate's clock arrives ahead of its registers' by the gate
# and the tree behind it, and its enable path loses that lead. Placed
# layouts have ideal clocks, so the lead is taken off as a fixed figure;
# routed ones time it with the tree.
set gate_lead_ps 0.0
if {![info exists ::env(CHECK_SPEF)]} {
  set gate_lead_ps $::env(SCREEN_GATE_LEAD_PS)
}
set gate_rows {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set pin [get_pins -quiet "[$inst getName]/ENA"]
  if {$pin eq ""} {
    puts "FAIL gate [$inst getName] has no enable pin in the timer"
    exit 1
  }
  set path [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]
  if {$path eq ""} {
    puts "FAIL no setup path to [$inst getName]/ENA"
    exit 1
  }
  set slack [expr {[get_property $path slack] - $gate_lead_ps}]
  set start [get_full_name [get_property $path startpoint]]
  set depth 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  lappend gate_rows [list $slack [$inst getName] $depth $start]
}
set gate_rows [lsort -real -index 0 $gate_rows]

set out [open $::env(SCREEN_REPORT) w]
puts $out "Setup at SS in mode func, $parasitics, [llength $paths] endpoints of clk"
puts $out "Slack histogram, 20 ps bins"
foreach bin [lsort -integer [dict keys $bins]] {
  puts $out [format "  %6d to %6d ps  %6d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}
puts $out ""
puts $out "[llength $rows] endpoints under $screen_ps ps"
puts $out [format "%8s %-22s %-22s %5s %8s %8s  %s" slack from_unit to_unit depth wire_um arrival "startpoint -> endpoint"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack from to depth wire arrival start end
  puts $out [format "%8.1f %-22s %-22s %5d %8.1f %8.1f  %s -> %s" $slack $from $to $depth $wire $arrival \
    [string map {\\ {}} $start] [string map {\\ {}} $end]]
}
puts $out ""
puts $out "Endpoints under the screen by unit pair"
set pairs [dict create]
foreach row $rows {
  dict incr pairs "[lindex $row 1] -> [lindex $row 2]"
}
foreach pair [lsort [dict keys $pairs]] {
  puts $out [format "  %-50s %5d" $pair [dict get $pairs $pair]]
}
puts $out ""
set gate_low 0
foreach row $gate_rows {
  if {[lindex $row 0] < $screen_ps} {
    incr gate_low
  }
}
puts $out "Clock gate enables: $gates gates, lead taken off $gate_lead_ps ps, $gate_low under $screen_ps ps"
puts $out [format "%8s %5s  %s" slack depth "startpoint -> gate"]
foreach row [lrange $gate_rows 0 19] {
  lassign $row slack gate depth start
  puts $out [format "%8.1f %5d  %s -> %s" $slack $depth [string map {\\ {}} $start] [string map {\\ {}} $gate]]
}
close $out
puts "setup screen: $gate_low of $gates clock gate enables under $screen_ps ps"
puts "setup screen: [llength $rows] of [llength $paths] endpoints under $screen_ps ps, report $::env(SCREEN_REPORT)"
