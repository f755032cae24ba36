# ------------------------------------------------------------------
# eqcheck_netlist.tcl
# Placed netlist for the equivalence check
# ------------------------------------------------------------------

read_db $env(EQ_ODB)

# ================================================================
# Scan outputs
# ================================================================

# The stitched chains drive scan_out, which the RTL ties to 0. The ports
# are taken off this copy only, and the database is not written back.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != $env(EQ_SCAN_OUTPUTS)} {
  error "removed $removed scan outputs, expected $env(EQ_SCAN_OUTPUTS)"
}

# ================================================================
# Spare cells
# ================================================================

# Spare cells have no partner in the synthesized netlist. Each spare flop
# is bypassed, so its chain closes over it, and every spare cell goes.
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst $spares {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set input  [$si getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne [$inst findITerm QN]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
}
foreach inst $spares {
  odb::dbInst_destroy $inst
}
puts "removed [llength $spares] spare cells"

# ================================================================
# Netlist
# ================================================================

# Taps have no logic and no liberty function.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $env(EQ_NETLIST)
