# ------------------------------------------------------------------
# rom_padding.tcl
# Placement padding of the solver's sequence ROM
# ------------------------------------------------------------------

# The sequence ROM is a wide case table of about 7,200 cells with no
# register inside. Placed at the block's density it packed to 53% in a
# 35 um square under two straps and overflowed in global routing. Its
# cells get padding of their own, which spreads it to about 29% without
# loosening the rest of the solver. The ROM is the fan-in of the
# instruction register back to the program counter's registers.
# The stage sources this file inside a procedure.

set rom_register {^u_solver\.ir\\?\[}
set rom_pad_sites 4

set block [ord::get_db_block]
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp $rom_register [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend frontier [[$inst findITerm D] getNet]
  }
}
if {$frontier eq {}} {
  error "rom_padding: no instruction register matches $rom_register"
}

# ================================================================
# Fan-in cone up to registers
# ================================================================

set rom_cells {}
array unset visited
while {$frontier ne {}} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {$net eq "NULL" || [info exists visited([$net getId])]} continue
  set visited([$net getId]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]} continue
    if {[$inst isFixed]} continue
    lappend rom_cells [$inst getName]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend frontier [$input getNet]
      }
    }
  }
}

# ================================================================
# Padding
# ================================================================

set rom_cells [lsort -unique $rom_cells]
set_placement_padding -instances [get_cells $rom_cells] -left $rom_pad_sites -right $rom_pad_sites
utl::info FLW 943 "rom padding: [llength $rom_cells] cells of the sequence ROM padded by $rom_pad_sites sites a side"
