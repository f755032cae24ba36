# ------------------------------------------------------------------
# sram_clocks.tcl
# SRAM clock arrival against its interface registers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] layout_session.tcl]

set window_ps 80.0

proc clock_pin_of {pin_name} {
  return "[string range $pin_name 0 [string last / $pin_name]]CLK"
}

# Report lines also go to the file CHECK_REPORT names, for the hand-off
# clock report.
proc say {text} {
  puts $text
  if {[info exists ::env(CHECK_REPORT)]} {
    set out [open $::env(CHECK_REPORT) a]
    puts $out $text
    close $out
  }
}

# registers that drive the input pins matching pattern: address, write
# data and controls by default
proc driving_registers {inst_name {pattern *}} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin eq "clk" || ![string match $pattern $lib_pin]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[string match */CLK $name]} {
        lappend pins $name
      }
    }
  }
  return [lsort -unique $pins]
}

# registers that capture the read data
proc capturing_registers {inst_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name $end]
      if {[string first / $name] >= 0} {
        lappend pins [clock_pin_of $name]
      }
    }
  }
  return [lsort -unique $pins]
}

set srams [sram_instances]
if {[llength $srams] != 20} {
  say "FAIL [llength $srams] SRAMs found, 20 expected"
  exit 1
}

if {[info exists ::env(CHECK_BREAK)]} {
  break_clock_pin [[lindex $srams 0] getName] clk
}

# ================================================================
# Arrivals
# ================================================================

# Late arrivals in ps. The window counts every driving register, the
# controls' too, and the address, write data and read data registers
# are also shown apart.
set misses 0
say "SRAM clock arrival against its interface registers at $tag, late arrivals in ps, window $window_ps ps"
say [format "%-44s %6s %8s %8s %8s %8s %8s %8s %8s %8s %6s %6s" SRAM clock addr_min addr_max wd_min wd_max \
       rd_min rd_max drv_min drv_max lead spread]
foreach inst $srams {
  set name [$inst getName]
  set clock [late_arrival $name/clk]
  set drivers  [driving_registers $name]
  set captures [capturing_registers $name]
  if {$drivers eq {} || $captures eq {}} {
    say "FAIL $name: [llength $drivers] driving and [llength $captures] capturing registers found"
    incr misses
    continue
  }
  set driver_arrivals  [lmap pin $drivers {late_arrival $pin}]
  set capture_arrivals [lmap pin $captures {late_arrival $pin}]
  set all_arrivals [concat $driver_arrivals $capture_arrivals]
  set earliest [tcl::mathfunc::min {*}$all_arrivals]
  set latest   [tcl::mathfunc::max {*}$all_arrivals]
  set lead     [expr {$latest - $clock}]
  set spread   [expr {max(abs($latest - $clock), abs($clock - $earliest))}]
  set ranges {}
  foreach group [list [driving_registers $name addr_in*] [driving_registers $name wd_in*] $captures $drivers] {
    if {$group eq {}} {
      lappend ranges [format "%8s %8s" - -]
      continue
    }
    set arrivals [lmap pin $group {late_arrival $pin}]
    lappend ranges [format "%8.1f %8.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  say [format "%-44s %6.1f %s %6.1f %6.1f" [string map {\\ {}} $name] $clock [join $ranges " "] $lead $spread]
  if {$spread > $window_ps} {
    say [format "FAIL %s: clock %.1f ps, interface registers %.1f to %.1f ps, over the %.0f ps window" \
            $name $clock $earliest $latest $window_ps]
    incr misses
  }
}

say "SRAM clock check ($corner): [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
