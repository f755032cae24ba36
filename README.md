<!--
  ------------------------------------------------------------------
  README.md
  PRESTATYN-RANSAC block overview and status
  ------------------------------------------------------------------
-->

# PRESTATYN-RANSAC

PRESTATYN-RANSAC is the absolute-pose RANSAC engine of an AR headset SoC. It
takes up to 1,024 2D-3D correspondences from the feature matcher, draws 32
pose hypotheses with an FP32 P3P solver, halves them by preemptive scoring
until one is left, lists its inliers and refines the pose with three
Gauss-Newton iterations. The pose leaves for the sensor-fusion block as four
64-bit beats. It is one flat ASAP7 block, `prestatyn_ransac`, with a 900 MHz
core clock, a 200 MHz APB clock, 20 SRAM macros and about 62,000 standard
cells, in a 4:1 strip between its two neighbours.

![Routed block](runs/r05_final.png)

The routed layout above (run r05) shows the west band and the hypothesis and
inlier-list macros at the left, the solver, ranking and scoring logic in the
middle, and the 16 correspondence macros at the east end.

## Targets and results

The table gives each target of the specification against the measured
figure. Every figure comes from run r05: the frozen RTL of commit 768f0b2
taken to GDS with `make final`, the full `signoff run` on that layout, and the
project's own checks. Figures that rest on the kit's abstract SRAM views or
the assumed SRAM power are marked as estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 108,623 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +59.9 ps | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +7.0 ps (shift, FF) | sign-off slack |
| Clock insertion delay | 350 ps | 291.3 ps worst pin at SS (193.5 at FF); 237 ps sign-off mean | own tree check; sign-off clocks |
| Clock skew, SRAM pins included | 80 ps | 72.7 ps at SS, 50.3 ps at FF; 28.6 ps sign-off | own tree check; sign-off clocks |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 57.8 ps (slow) | own SRAM clock check |
| Hold buffers | under 10% of cell area | 1.95% | own tree check |
| SLVT share of cells | 35% | 4.4% | own tree check |
| Utilization at RTL freeze | 52% | 51.8% sized, 53.9% placed and routed | outline script; sign-off placement |
| Static IR drop | 3% | 1.61% (estimate) | sign-off ir |
| Slew, capacitance, fanout | kit and SDC | 11 scan-enable pins at 0.325 ns against 0.32 | sign-off electrical (open) |
| DRC, LVS, routing | clean | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 958 to 959 flops | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 61,964 synthesized, 70,980 placed | sign-off size, placement |
| Power on the workload | none | 111.9 mW, 94.0 mW of it SRAM (estimate) | sign-off power |

## Status

The block is not signed off. The full sign-off run gives SIGNOFF FAIL with
one failing check, electrical: eleven scan-enable pins behind one INVx1 that
setup repair placed on the `scan_en` tree reach 0.325 ns of slew against 0.32
at the slow corner. The fix, an ECO that resizes that inverter on the routed
database, is not done; the item stands in `signoff/pending`. Every other check
passes, and so do the project's own checks (four-state reset check, scan
shift simulation, SRAM clock and tree checks, floorplan check). The RTL is
frozen (specification section 10). The plan's designed clock trunk was built
and dropped for the tree builder's tree, for the reasons in the
specification's section on the clock tree. Five mutants survive the bench
(run r03).

The hand-off views are the GDS, the final DEF and netlist, the SPEF and the
constraints of the r05 build; the LEF abstract and Liberty views are not yet
written by the Makefile.

## Use

The test command is

    make test

which runs the unit benches and then the top-level bench through the
sign-off command. `make place` runs synthesis, floorplan and placement,
`make ci` what continuous integration runs, and `make signoff` the full
sign-off. `make cases` and `make rom` regenerate the generated test problems
and the solver's sequence ROM.

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), Verilator 5, Python 3.11, OpenROAD-flow-scripts with
the ASAP7 platform, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, integration notes, review table |
| rtl/ | SystemVerilog, one module per file; rtl/gen holds generated files |
| model/ | bit-accurate reference model, solver compiler, case generator |
| tb/ | top-level testbench and SRAM simulation models |
| tests/ | unit benches (tests/unit) and generated problems (tests/cases) |
| constraints/ | SDC of the modes func and shift |
| flow/ | flow settings and the floorplan, pin, power grid, scan and clock scripts |
| tools/ | tool-specific scripts and their notes |
| checks/ | the project's own checks of the layout |
| signoff/ | sign-off configuration, limits and pending list |
| runs/ | run table and run records |
