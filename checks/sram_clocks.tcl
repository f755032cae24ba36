# ------------------------------------------------------------------
# sram_clocks.tcl
# SRAM clock arrival against its interface registers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] layout_session.tcl]

set window_ps 80.0

proc clock_pin_of {pin_name} {
  return "[string range $pin_name 0 [string last / $pin_name]]CLK"
}

# registers that drive the address, write data and controls
proc driving_registers {inst_name} {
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
  puts "FAIL [llength $srams] SRAMs found, 20 expected"
  exit 1
}

if {[info exists ::env(CHECK_BREAK)]} {
  break_clock_pin [[lindex $srams 0] getName] clk
}

# ================================================================
# Arrivals
# ================================================================

set misses 0
puts [format "%-48s %8s %8s %8s %8s %8s %5s %5s" SRAM clock drv_min drv_max cap_min cap_max lead spread]
foreach inst $srams {
  set name [$inst getName]
  set clock [late_arrival $name/clk]
  set drivers  [driving_registers $name]
  set captures [capturing_registers $name]
  if {$drivers eq {} || $captures eq {}} {
    puts "FAIL $name: [llength $drivers] driving and [llength $captures] capturing registers found"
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
  puts [format "%-48s %8.1f %8.1f %8.1f %8.1f %8.1f %5.1f %5.1f" $name $clock \
          [tcl::mathfunc::min {*}$driver_arrivals] [tcl::mathfunc::max {*}$driver_arrivals] \
          [tcl::mathfunc::min {*}$capture_arrivals] [tcl::mathfunc::max {*}$capture_arrivals] $lead $spread]
  if {$spread > $window_ps} {
    puts [format "FAIL %s: clock %.1f ps, interface registers %.1f to %.1f ps, over the %.0f ps window" \
            $name $clock $earliest $latest $window_ps]
    incr misses
  }
}

puts "SRAM clock check ($corner): [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
