# ------------------------------------------------------------------
# scan_netlist.tcl
# Final netlist for the scan shift simulation
# ------------------------------------------------------------------

read_db $env(SCAN_ODB)

# taps, fill and decap have no logic
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $env(SCAN_NETLIST)
