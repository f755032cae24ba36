# ------------------------------------------------------------------
# pdn.tcl
# Power grid, rails to M9 pins, denser east
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# ================================================================
# Supplies
# ================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Core grid
# ================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps over the rows and across the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# top straps over the whole core
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# The east banks draw most of the SRAM power in a quarter of the core, so
# a second set of M9 straps halves the pitch over them.
set east_start [expr {$core_x1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set east_start [expr {min($east_start, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set east_offset [expr {2.0 + 10.8 + 21.6 * floor(($east_start - $core_x0) / 21.6)}]
set east_straps [expr {int(floor(($core_x1 - $core_x0 - $east_offset - 4.8) / 21.6)) + 1}]
if {$east_straps > 0} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 \
    -offset $east_offset -number_of_straps $east_straps
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Above M6 the default via arrays break the kit's cut spacing, so the
# stacks get the cut pitches that pass: 0.34 by 0.08 up through V6 to
# M8, and 0.114 between M8 and M9. Six rows keep the M6 and M7 pads of
# the stack 0.45 um tall, under the deck's 0.64 um (M6.W.2); a full
# M8 strap's width made them 1.57 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ================================================================
# Macro grid
# ================================================================

set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macros -macro -voltage_domains CORE -cells $macro_masters -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}
