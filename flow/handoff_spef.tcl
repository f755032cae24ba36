# ------------------------------------------------------------------
# handoff_spef.tcl
# Parasitics of the final layout
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

# ================================================================
# Layout
# ================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# ================================================================
# Extraction
# ================================================================

# The platform's RC script sets the via resistances that extraction
# reads, in the units of a Liberty file, so one is read first.
read_liberty $::env(HANDOFF_LIB)
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The kit has one set of RC rules, which the sign-off command also takes
# for the slow, typical and fast corner. The one extraction serves every
# corner's timing.
write_spef $::env(HANDOFF_SPEF)
