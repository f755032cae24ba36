# ------------------------------------------------------------------
# synth.tcl
# gatesyn script for the block at the slow corner
# ------------------------------------------------------------------

set platform  $env(PLATFORM_DIR)
set top       $env(SYNTH_TOP)
set netlist   $env(SYNTH_NETLIST)
set reports   $env(SYNTH_REPORTS)
set slvt_max  $env(SYNTH_SLVT_MAX_PCT)
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# ================================================================
# Libraries
# ================================================================

# The first file sets the time unit (ps), so the SRAM views come last.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

# Flops must map to DFFHQN, whose scan twin SDFH the layout swaps in.
# DFFHQx4 has Q only and no twin. Scan flops come only from the layout,
# and the RTL instantiates its clock gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDF*}

# A higher price on leakage keeps SLVT within its share of the cells.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# ================================================================
# Design
# ================================================================

# Registers keep their RTL names and count, so that the register check
# can pair them and the outline does not move when the policy changes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach dir $env(SYNTH_INCLUDE) {
  read_rtl -include $dir
}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ================================================================
# Synthesis
# ================================================================

# Register groups that share an enable get a clock gate of the kit. The
# gates' test enables are tied here and put on scan_en by the scan swap.
set gating_except {}
set handle [open $env(SYNTH_GATING_EXCEPT) r]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend gating_except $line "$line\[*\]"
}
close $handle
if {[llength $gating_except] == 0} {
  error "no registers read from $env(SYNTH_GATING_EXCEPT)"
}
set_clock_gating -cells $env(SYNTH_GATING_CELL) -min_bits $env(SYNTH_GATING_MIN_BITS) -except $gating_except

# The inner stages and the gating hints guide the equivalence check and
# leave the netlist as it is.
file delete -force $reports/stages
synthesize -effort medium -stages $reports/stages
write_hints $reports/stages
write_netlist $netlist

report_results
report_design_area
report_cell_usage
report_checks -path_count 5

# ================================================================
# Threshold voltage mix
# ================================================================

set handle [open $netlist r]
set text [read $handle]
close $handle

set counts [dict create R 0 L 0 SL 0 macro 0]
foreach {line master} [regexp -all -inline -line {^\s*(\S+)\s+\S+\s*\(} $text] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    dict incr counts $tag
  } elseif {[string match fake* $master]} {
    dict incr counts macro
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  error "no standard cells counted in $netlist"
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]

set handle [open $reports/vt_mix.txt w]
puts $handle [format "%-8s %8s" cells $cells]
foreach tag {R L SL macro} {
  puts $handle [format "%-8s %8d" $tag [dict get $counts $tag]]
}
puts $handle [format "%-8s %8.1f" slvt_pct $slvt_pct]
close $handle

if {$slvt_pct > $slvt_max} {
  error [format "SLVT is %.1f%% of %d cells, over %s%%" $slvt_pct $cells $slvt_max]
}
puts [format "Vt mix: %d cells, SLVT %.1f%%" $cells $slvt_pct]
