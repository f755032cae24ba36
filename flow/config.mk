# ------------------------------------------------------------------
# config.mk
# ORFS settings of the flat block
# ------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow

# ================================================================
# Design
# ================================================================

export DESIGN_NAME         = prestatyn_ransac
export DESIGN_NICKNAME     = prestatyn_ransac
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/prestatyn_ransac.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc

# ================================================================
# Libraries and corners
# ================================================================

# LVT first: its cells give the taps, ties, fill and hold buffers.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

SRAM_MASTERS               = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS     = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(foreach macro,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list with '=', so only an override holds. Scan
# flops come from the swap and clock gates from the RTL; DFFHQx4 has no
# scan twin.
override DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ*
export DONT_USE_CELLS

# ================================================================
# Floorplan
# ================================================================

# Outline fixed at RTL freeze from flow/outline.py on the frozen netlist:
# 61,964 cells, 12,241.3 um2 of macros, 51.8% of a 410.40 x 102.60 um core.
export DIE_AREA  = 0 0 414.720 106.920
export CORE_AREA = 2.160 2.160 412.560 104.760

export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
# The inlier lists at the west edge; core, beside the solver, overflowed
# five times as much in global routing.
export FLOORPLAN_LIST_PLACE ?= west
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/pdn_stacks.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan.tcl

# ================================================================
# Placement
# ================================================================

export PLACE_DENSITY                 = 0.62
# Placement aims its routes at 75% of capacity: the spare cells, repair
# at 70 ps and the hold buffers of the SRAM clock aim add to them later.
# At the stock 100% global routing handed 20 to 34 tracks of overflow on.
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.75
export PRE_GLOBAL_PLACE_TCL          = $(PROJECT_ROOT)/flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_ROOT)/flow/rom_padding.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan.tcl
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_ROOT)/flow/pins.tcl
export PLACE_PINS_ARGS               = -exclude right:*

# ================================================================
# Repair
# ================================================================

export PRE_RESIZE_TCL      = $(PROJECT_ROOT)/flow/scan_tree.tcl
export POST_RESIZE_TCL     = $(PROJECT_ROOT)/flow/repair.tcl
export TNS_END_PERCENT     = 100
# 40 ps: the aim of +20 ps at sign-off and 20 ps for the loss from repair
# to the extracted layout. In a 1 GHz trial repaired at 40 ps the flow's
# final report gave +66.5 ps and sign-off +74.1 ps, so no loss was seen.
export SETUP_SLACK_MARGIN  = 40
export HOLD_SLACK_MARGIN   = 20
export SKIP_LAST_GASP      = 0

# ================================================================
# Clock tree
# ================================================================

# One balanced tree from the west port. The SRAM clock pins join it
# afterwards, and the layout tool's own skew bound comes from
# tools/layout.mk. SLVT buffers: with LVT the routed tree reached 355 ps
# at the slow corner, over the 350 ps limit.
export PRE_CTS_TCL         = $(PROJECT_ROOT)/flow/cts.tcl
CTS_BUFFERS                = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                             BUFx16f_ASAP7_75t_SL
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_SL \
                             -buf_list {$(CTS_BUFFERS)} $(CTS_TOOL_ARGS)

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(PROJECT_ROOT)/flow/post_cts.tcl
export FLOW_SDC            = $(SDC_FILE)

# ================================================================
# Routing, ECO and final report
# ================================================================

# SRAM clocks aimed again on the global routes, before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_DENSITY_FILL_TCL = $(PROJECT_ROOT)/flow/eco.tcl
export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/final.tcl
