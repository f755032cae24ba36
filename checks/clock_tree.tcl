# ------------------------------------------------------------------
# clock_tree.tcl
# Core clock insertion, skew, hold buffers and cell mix
# ------------------------------------------------------------------

source [file join [file dirname [info script]] layout_session.tcl]

set insertion_max_ps   350.0
set skew_max_ps        80.0
set hold_share_max_pct 10.0
set slvt_share_max_pct 35.0
set utilization_plan   52.0
set utilization_range  {50.0 60.0}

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

set misses 0
proc miss {text} {
  say "FAIL $text"
  incr ::misses
}

# ================================================================
# Insertion and skew of clk
# ================================================================

# Skew is the spread of late arrivals over every register of the core
# domain and every SRAM clock pin, at this corner. Registers behind the
# test clock mux are found by all_registers too, but pclk clocks them in
# this mode, so only pins that clk alone reaches count.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]] eq "clk"} {
    lappend sinks [get_full_name $pin]
  }
}
foreach inst [sram_instances] {
  lappend sinks "[$inst getName]/clk"
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] < 1000} {
  miss "only [llength $sinks] clock sinks of clk found"
}

if {[info exists ::env(CHECK_BREAK)]} {
  set victim [lindex $sinks [expr {[llength $sinks] / 2}]]
  break_clock_pin [string range $victim 0 [expr {[string last / $victim] - 1}]] \
    [string range $victim [expr {[string last / $victim] + 1}] end]
}

set earliest 1e9
set latest  -1e9
foreach pin $sinks {
  set arrival [late_arrival $pin]
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $pin
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $pin
  }
}
set skew [expr {$latest - $earliest}]
say "Insertion delay and skew of clk at $tag, registers and SRAM clock pins, late arrivals"
say [format "%-22s %d" clock_sinks [llength $sinks]]
say [format "%-22s %.1f ps at %s" insertion_max $latest $latest_pin]
say [format "%-22s %.1f ps at %s" insertion_min $earliest $earliest_pin]
say [format "%-22s %.1f ps" skew $skew]
if {$latest > $insertion_max_ps} {
  miss [format "insertion %.1f ps over %.0f ps" $latest $insertion_max_ps]
}
if {$skew > $skew_max_ps} {
  miss [format "skew %.1f ps over %.0f ps" $skew $skew_max_ps]
}

# ================================================================
# Cell area, hold buffers and threshold voltages
# ================================================================

# Standard cells without fill, taps and decaps; the hold repair names
# its buffers hold<N>. Spare cells count apart from the function's.
set cell_area 0.0
set hold_area 0.0
set all_area  0.0
set cells 0
set slvt_cells 0
set hold_cells 0
set spare_cells 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set all_area [expr {$all_area + $area}]
    continue
  }
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  set all_area [expr {$all_area + $area}]
  if {[string match TAPCELL* $master_name]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_cells
  }
  if {[regexp {^hold\d+$} [$inst getName]] && ([string match BUF* $master_name] || [string match HB* $master_name])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cells == 0} {
  miss "no standard cells found"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * $all_area / $core_area}]
say [format "%-22s %d" function_cells $cells]
say [format "%-22s %.1f um2" function_area $cell_area]
say [format "%-22s %d, %.1f um2" spare_cells $spare_cells $spare_area]
say [format "%-22s %d, %.1f um2, %.2f%%" hold_buffers $hold_cells $hold_area $hold_pct]
say [format "%-22s %d, %.1f%%" slvt_cells $slvt_cells $slvt_pct]
say [format "%-22s %.1f%% (plan %.0f%%)" utilization $utilization $utilization_plan]
if {$hold_pct >= $hold_share_max_pct} {
  miss [format "hold buffers %.2f%% of cell area, limit %.0f%%" $hold_pct $hold_share_max_pct]
}
if {$slvt_pct > $slvt_share_max_pct} {
  miss [format "SLVT %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_share_max_pct]
}
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
  miss [format "utilization %.1f%% outside %.0f-%.0f%%" $utilization {*}$utilization_range]
}

say "clock tree check ($corner): [expr {$misses ? "FAIL" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
