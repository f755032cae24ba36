# ------------------------------------------------------------------
# prestatyn_ransac.toml
# Sign-off configuration of the flat block
# ------------------------------------------------------------------

include = "signoff/prestatyn_ransac.limits.toml"
design  = "design.json"
patience = 3

# the flow's build folder; another one is given with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/prestatyn_ransac/base/1_2_yosys.v"
def   = "$flow/results/asap7/prestatyn_ransac/base/6_final.def"
gds   = "$flow/results/asap7/prestatyn_ransac/base/6_final.gds"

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
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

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
workload = "test=workload,seed=1,period_ns=1.0,verilator+seed+1,verilator+rand+reset+2"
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
# aims of the 1 GHz speed grade and of the power recovery
# ------------------------------------------------------------------

# Setup margin at SS in mode func with extracted parasitics, against the
# 0 ps that the specification sets. Setup repair runs with the aim plus
# the loss measured between repair and sign-off.
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

# Logic power on the sustained workload at TT at least 15% under that of
# release 3.0 (20.964 mW beside an SRAM share of 99.392 mW in run r31),
# with the SRAM share unchanged: 99.392 + 0.85 x 20.964 = 117.211 mW.
[[goal]]
figure = "power_mw"
max    = 117.2

# ------------------------------------------------------------------
# faults of the failed-pose interrupt
# ------------------------------------------------------------------

[[fault]]
patch = "tests/faults/fail_stuck_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fail_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fail_enable_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fail_loading_status.patch"
fails = "bench"

# ------------------------------------------------------------------
# faults of the refine-stopped interrupt
# ------------------------------------------------------------------

[[fault]]
patch = "tests/faults/stop_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_clear_ignores_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_enable_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_version_unchanged.patch"
fails = "bench"

# ------------------------------------------------------------------
# hand-off views
# ------------------------------------------------------------------

# The committed LEF abstract and timing models equal those that
# 'make handoff' builds from the final layout.
[[rebuilt]]
committed = "views/3.4/prestatyn_ransac.lef"
built     = "build/handoff/prestatyn_ransac.lef"

[[rebuilt]]
committed = "views/3.4/prestatyn_ransac_SS.lib"
built     = "build/handoff/prestatyn_ransac_SS.lib"

[[rebuilt]]
committed = "views/3.4/prestatyn_ransac_TT.lib"
built     = "build/handoff/prestatyn_ransac_TT.lib"

[[rebuilt]]
committed = "views/3.4/prestatyn_ransac_FF.lib"
built     = "build/handoff/prestatyn_ransac_FF.lib"
