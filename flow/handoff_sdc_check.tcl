# ------------------------------------------------------------------
# handoff_sdc_check.tcl
# Stand-alone SDC read beside netlist and Liberty
# ------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design prestatyn_ransac

puts "sdc check: reading"
read_sdc $::env(HANDOFF_SDC)
puts "sdc check: read"

set clocks [lmap clock [all_clocks] {get_name $clock}]
puts "sdc check: [file tail $::env(HANDOFF_SDC)] at $::env(HANDOFF_CORNER) read, clocks $clocks"
