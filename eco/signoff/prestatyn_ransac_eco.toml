# ------------------------------------------------------------------
# prestatyn_ransac_eco.toml
# Sign-off configuration of release 2.1 on spare cells
# ------------------------------------------------------------------

# Same locked limits and settings as the block's configuration. The RTL,
# bench and model are the patched copy that 'make eco-tree' writes, the
# netlist for equivalence is the patched RTL's synthesis, and the layout
# is the change's, made on the 2.0 final layout.
include  = "signoff/prestatyn_ransac.limits.toml"
name     = "prestatyn_ransac-eco"
design   = "build/eco/design.json"
patience = 3

# the 2.0 flow folder (start) and the change's flow folder
[vars]
flow = "build/flow"
eco  = "build/eco/flow"

[files]
synth = "$eco/results/asap7/prestatyn_ransac/base/1_2_yosys.v"
def   = "$eco/results/asap7/prestatyn_ransac/base/6_final.def"
gds   = "$eco/results/asap7/prestatyn_ransac/base/6_final.gds"

# ------------------------------------------------------------------
# frozen layout
# ------------------------------------------------------------------

# The 2.0 final layout is the start. Base layers (every cell, fill
# included, in its place), pins, their order, the outline and the clock
# tree are kept, and so are the supply layers above the signal layers.
# M1 is not frozen: the 24 routed 2.0 nets that the change cuts or
# extends have no M1 wire, but they end on cell pins in 206 V1 cuts whose
# lower enclosures are M1 shapes, and every new pin needs one as well.
[frozen]
start  = "$flow/results/asap7/prestatyn_ransac/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only change of release 2.1 on the released 2.0 base layers"

# ------------------------------------------------------------------
# modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/eco/tree/tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco/tree/tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis; test_mode selects the test clock and reset bypass"

# ------------------------------------------------------------------
# power
# ------------------------------------------------------------------

[power]
workload = "test=workload,seed=1,verilator+seed+1,verilator+rand+reset+2"
mode     = "func"

# ------------------------------------------------------------------
# port budgets the specification leaves open
# ------------------------------------------------------------------

# Scan ports in the functional mode are static; they get a fifth of the
# functional budget of the other west-edge ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In shift mode every port is timed on the 10 ns test clock with a
# tester budget of 2 ns.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "corr_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "pose_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "presetn"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

# ------------------------------------------------------------------
# crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, each through its own two-flop reset synchronizer"

# In test mode the synchronizers are bypassed, so the tester drives each
# register's reset from the pin, as scan needs.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester holds the resets static while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge", "u_core_reset.second_stage"]
reason = "four-phase request and acknowledge of the register crossing, and the core reset seen from the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.command_*", "u_cdc.held_*"]
reason = "command and response words held stable while the request or acknowledge is up"

# ------------------------------------------------------------------
# registers that synthesis simplified from reachable states
# ------------------------------------------------------------------

# A truncation flag is set only once the record count has reached 1,024,
# and synthesis uses that to simplify the flags' next state. From a start
# state that reset never reaches (flag set, count below 1,024) the netlist
# and the RTL differ; the equivalence proof from reset shows them equal.
[[retimed]]
registers = ["u_load.buffer_trunc*", "u_load.prob_trunc"]
reason    = "synthesis simplifies the truncation flags with the reachable states of the record count"

# ------------------------------------------------------------------
# structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave captures on PSEL and always inserts a wait state, so PENABLE carries no information"

# ------------------------------------------------------------------
# targets of the change
# ------------------------------------------------------------------

# No cell is added, removed, moved or resized. The mapping touches 45
# nets: 20 new ones, the 3 spare flops' chain nets, 6 spare tie nets and
# 16 existing nets that gain or lose a pin. Each spare buffer that hold
# repair may take adds one net and touches one more.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 51

# Setup margin of revision B, kept by the change.
[[goal]]
figure = "setup_slack_ns"
min    = 0.055

# ------------------------------------------------------------------
# faults of the refine-stopped interrupt
# ------------------------------------------------------------------

[[fault]]
patch = "eco/faults/stop_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stop_clear_ignores_strobe.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stop_enable_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stop_version_unchanged.patch"
fails = "bench"


# ------------------------------------------------------------------
# hand-off views
# ------------------------------------------------------------------

# The committed 2.1 views equal those that 'make eco-handoff' builds
# from the change's layout.
[[rebuilt]]
committed = "views/2.1/prestatyn_ransac.lef"
built     = "build/eco/handoff/prestatyn_ransac.lef"

[[rebuilt]]
committed = "views/2.1/prestatyn_ransac_SS.lib"
built     = "build/eco/handoff/prestatyn_ransac_SS.lib"

[[rebuilt]]
committed = "views/2.1/prestatyn_ransac_TT.lib"
built     = "build/eco/handoff/prestatyn_ransac_TT.lib"

[[rebuilt]]
committed = "views/2.1/prestatyn_ransac_FF.lib"
built     = "build/eco/handoff/prestatyn_ransac_FF.lib"
