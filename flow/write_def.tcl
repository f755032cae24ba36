# ------------------------------------------------------------------
# write_def.tcl
# Stage database to DEF for other readers
# ------------------------------------------------------------------

read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
