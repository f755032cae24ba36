# ------------------------------------------------------------------
# prestatyn_ransac_eco.toml
# Sign-off configuration of release 1.2, the functional ECO on the
# routed 1.1 layout
# ------------------------------------------------------------------

# Same locked limits and settings as the block's configuration; the RTL,
# bench and model are the patched copy that 'make eco-tree' writes, the
# netlist is the patched RTL's synthesis and the layout is the ECO's.
include = "signoff/prestatyn_ransac.limits.toml"
name    = "prestatyn_ransac-eco"
design  = "build/eco/design.json"
patience = 3

# the 1.1 flow folder (start) and the ECO's flow folder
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

# The 1.1 final layout is the start. Pins, their order, the outline and
# every start cell's place are kept. The cells removed are the old
# next-state logic of irq, resp_rdata[1] and resp_rdata[8], which drives
# nothing once those registers read the new cone.
[frozen]
start  = "$flow/results/asap7/prestatyn_ransac/base/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["_079359_", "_080586_", "_080588_", "_080589_", "_091761_", "_091765_", "_097115_", "_097116_",
          "_099575_", "_099771_", "_106073_", "_108344_", "_108345_", "rebuffer1297", "rebuffer1298"]
reason = "dead next-state logic of the three changed registers, removed by the ECO"

# ------------------------------------------------------------------
# targets of the ECO
# ------------------------------------------------------------------

# From the cone: 86 cells and 3 registers, and up to one hold buffer on
# each of the 15 new or changed endpoints; 15 cells of old logic; no cell
# resized or moved; about 200 nets routed again.
[[goal]]
figure = "cells_added"
min    = 89
max    = 104

[[goal]]
figure = "cells_removed"
max    = 15

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 220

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
# faults of the failed-pose interrupt
# ------------------------------------------------------------------

[[fault]]
patch = "eco/faults/fail_stuck_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/fail_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/fail_enable_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/fail_loading_status.patch"
fails = "bench"

# ------------------------------------------------------------------
# hand-off views
# ------------------------------------------------------------------

# The committed 1.2 views equal those that 'make eco-handoff' builds from
# the ECO layout.
[[rebuilt]]
committed = "views/1.2/prestatyn_ransac.lef"
built     = "build/eco/handoff/prestatyn_ransac.lef"

[[rebuilt]]
committed = "views/1.2/prestatyn_ransac_SS.lib"
built     = "build/eco/handoff/prestatyn_ransac_SS.lib"

[[rebuilt]]
committed = "views/1.2/prestatyn_ransac_TT.lib"
built     = "build/eco/handoff/prestatyn_ransac_TT.lib"

[[rebuilt]]
committed = "views/1.2/prestatyn_ransac_FF.lib"
built     = "build/eco/handoff/prestatyn_ransac_FF.lib"
