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
core clock, a 200 MHz APB clock, 20 SRAM macros and about 61,400 standard
cells, in a 4:1 strip between its two neighbours.

![Routed block](runs/r08_final.png)

The routed layout above (run r08) shows the west band and the hypothesis and
inlier-list macros at the left, the solver, ranking and scoring logic in the
middle, and the 16 correspondence macros at the east end. The correspondence
pins sit on the north edge just west of the east macros, the pose pins on the
south edge below the solver, and the APB, clock, reset and test pins on the
west edge.

## Targets and results

The table gives each target of the specification against the measured
figure. Every figure comes from run r08 (release 1.1): `make signoff` on a
build folder that started empty, with the layout and views built from commit
3c27ad2 and the sign-off run on commit 24766c8, which adds only the views
made by that build and documents. Figures that rest on the kit's abstract
SRAM views or the assumed SRAM power are marked as estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 108,623 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +34.9 ps | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +13.8 ps (shift FF, scan path) | sign-off slack |
| Clock insertion delay | 350 ps | 268.8 ps worst pin at SS (181.1 at FF); 235.6 ps sign-off mean | own tree check; sign-off clocks |
| Clock skew, SRAM pins included | 80 ps | 31.5 ps at SS, 33.7 ps at FF | own tree check |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 28.4 ps at SS (31.3 at FF) | own SRAM clock check |
| Hold buffers | under 10% of cell area | 2.56% | own tree check |
| SLVT share of cells | 35% | 4.7% | own tree check |
| Die area, outline fixed at RTL freeze | 44,342 um2 | 44,342 um2 (414.72 x 106.92 um) | sign-off goals |
| Utilization at RTL freeze | 52% | 51.8% sized, 53.7% placed and routed | outline script; own tree check |
| Static IR drop | 3% | 1.61% (estimate) | sign-off ir |
| Slew, capacitance | kit and SDC | worst slew 223.6 ps against 320 ps | sign-off electrical |
| DRC, LVS, routing | clean | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 958 to 959 flops | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 61,356 synthesized, 70,724 placed | sign-off size; own tree check |
| Power on the workload | none | 111.6 mW, most of it SRAM (estimate) | sign-off power |

## Status

The block is signed off at release 1.1. `make signoff` (run r08) gives
SIGNOFF PASS (29 checks pass; frozen, antenna, levels, faults and record have
nothing to judge in this configuration), and every own check passes: the
four-state reset check, the scan shift simulation, the SRAM clock and tree
checks at SS and FF, the floorplan check and the pin check. No item stands in
`signoff/pending`. Run r08 (`runs/r08_release11.rst`) gives the changes and
the figures.

Release 1.1: the release run (`signoff run --release`, run r09 in
`runs/r09_release11.rst`) gives SIGNOFF PASS with 30 checks passed on commit
a20ede3, on the build of r08; the commits after it change documents only.
The release is tagged `v1.1`.

Release 1.1 changes for integration: every signal pin has a fixed position
from 1.1 on (all pins of 1.0 except `clk` moved; see the integration notes'
pin tables), the stand-alone constraints are six plain SDC files, one for
each mode and corner, the parasitics are one file, `prestatyn_ransac.spef`,
for every corner, and the Liberty models give the outline area. The SRAM
clocks are aimed again after global routing and trimmed in the ECO stage by
rule, and the ECO stage has no named change.

Release 1.0 was signed off in runs r06 and r07 and is tagged `v1.0` (commit
5f20c47); it stays buildable from that commit.

The RTL changed once after freeze, with its reason, in the solver's
hypothesis writer (specification section 10). One mutant survives the bench,
the result handshake's ready stuck at 1, which is reasoned unobservable at
the ports in r06 but not proved. The plan's designed clock trunk was built
and dropped for the tree builder's tree, for the reasons in the
specification's section on the clock tree.

## Hand-off views

`make handoff` builds the views that chip integration receives into
`build/handoff/` from the final layout: the merged GDS, a LEF abstract,
Liberty timing models at SS, TT and FF in mode func, the scan-inserted
netlist with its chain order, one SPEF for all corners (the kit has one set
of RC rules), plain SDCs of the modes func and shift at SS, TT and FF, and
the clock report. The LEF abstract and the Liberty models are also committed
under `views/`, and the sign-off command's rebuilt check holds them equal to
the rebuilt ones. The integration notes (`doc/integration.rst`) say how to
place, connect and time the block.

## Use

The test command is

    make test

which runs the unit benches and then the top-level bench through the
sign-off command. `make place` runs synthesis, floorplan and placement,
`make final` the layout through the ECO stage (`make eco`) to GDS,
`make handoff` the hand-off views, `make ci` what continuous integration
runs, and `make signoff` the layout, the views and the full sign-off. `make cases` and `make rom` regenerate the generated test problems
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
| views/ | committed hand-off LEF abstract and Liberty models |
| runs/ | run table and run records |
