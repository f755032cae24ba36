# ------------------------------------------------------------------
# prestatyn_ransac.limits.toml
# Sign-off limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# ceiling on standard cells, about 50,000 estimated
cells = 100000

[timing]
# crossings between clk and pclk, and the asynchronous resets
max_delay_ns = 1.1

# clocks by mode; clk at the 1 GHz speed grade of release 3.0
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# north edge, feature matcher
[[timing.port]]
name      = "corr_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# south edge, sensor fusion
[[timing.port]]
name      = "pose_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# west edge, interrupt
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# west edge, APB on pclk
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# clocks, resets and scan ports
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# assumed SRAM power per instance
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5, fakeram7_64x256 = 4.0 }

# sustained run, printed as 'FIGURE cycles_per_problem N':
# 90,000 + 1,000 per hypothesis at NUM_HYP = 32
[[goal]]
figure = "bench_cycles_per_problem"
max    = 122000

# outline fixed at RTL freeze, 414.72 x 106.92 um die
[[goal]]
figure = "die_area_um2"
max    = 44342
