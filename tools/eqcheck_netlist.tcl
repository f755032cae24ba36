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
# Netlist
# ================================================================

# Taps have no logic and no liberty function.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $env(EQ_NETLIST)
