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
64-bit beats, and an interrupt tells software when a pose is sent and, from
release 1.2, when relocalization has failed. It is one flat ASAP7 block,
`prestatyn_ransac`, with a 900 MHz core clock, a 200 MHz APB clock, 20 SRAM
macros and about 61,400 standard cells, in a 4:1 strip between its two
neighbours.

![Routed block](runs/r10_final.png)

The routed layout above (release 1.2, run r10) shows the west band and the
hypothesis and inlier-list macros at the left, the solver, ranking and
scoring logic in the middle, and the 16 correspondence macros at the east
end. The correspondence pins sit on the north edge just west of the east
macros, the pose pins on the south edge below the solver, and the APB,
clock, reset and test pins on the west edge.

## Releases

Release 1.2 is a functional ECO on the routed 1.1 layout: it adds the
pose-failed interrupt (IRQ_STATUS[1], IRQ_ENABLE[1], VERSION 0x000101) and
changes no pin, outline or start cell. The frozen design's RTL and scripts
are those of 1.1, so `make` still rebuilds the 1.1 database; the change is
the patches and the layout script under `eco/`, with its own sign-off
configuration `signoff/prestatyn_ransac_eco.toml`. Each release is named by
the commit it is built from. The repository has no release tags.

| Release | Content | Built and signed off | Release run |
|---|---|---|---|
| 1.0 | first signed-off block | commit 5f20c47, runs r06 and r07 | r07 |
| 1.1 | fixed pin plan, SRAM clock aim, plain SDCs | layout and views at 3c27ad2, sign-off on 24766c8 (r08) | r09 at a20ede3 |
| 1.2 | pose-failed interrupt as an ECO on 1.1 | `make signoff` at d4d14c7 from an empty build folder (r10), 1.1 rebuilt and signed off in the same run | r11 at 3fc359e, on the r10 build |

## Targets and results

The table gives each target of the specification against the measured
figure for the part that integration now receives, release 1.2. Every
figure comes from run r10: `make signoff` on commit d4d14c7 in a checkout
whose build folder started empty, with the ECO's configuration and the own
checks on the ECO layout. Figures that rest on the kit's abstract SRAM
views or the assumed SRAM power are marked as estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 108,623 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +34.9 ps | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +13.8 ps (shift FF, scan path) | sign-off slack |
| Clock insertion delay | 350 ps | 268.8 ps worst pin at SS (181.1 at FF) | own tree check |
| Clock skew, SRAM pins included | 80 ps | 31.5 ps at SS, 33.7 ps at FF | own tree check |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 28.4 ps at SS (31.3 at FF) | own SRAM clock check |
| Hold buffers | under 10% of cell area | 2.56% | own tree check |
| SLVT share of cells | 35% | 4.7% | own tree check |
| Die area, outline fixed at RTL freeze | 44,342 um2 | 44,342 um2 (414.72 x 106.92 um) | sign-off goals |
| Static IR drop | 3% | 1.61% (estimate) | sign-off ir |
| Slew, capacitance | kit and SDC | worst slew 223.6 ps against 320 ps | sign-off electrical |
| DRC, LVS, routing | clean | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 958 to 961 flops | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 62,383 synthesized (patched RTL), 70,798 placed | sign-off size; ECO frozen figures |
| Power on the workload | none | 111.56 mW, most of it SRAM (estimate) | sign-off power |

The ECO's own targets, set from the cone before the run, are goals on the
frozen figures, which the sign-off command measures against the 1.1 final
layout.

| ECO target | Goal | Measured (r10) |
|---|---|---|
| cells added | 89 to 104 (86 cone cells, 3 flops, one hold buffer per new or changed endpoint at most) | 89 |
| cells removed | at most 15 | 15 |
| cells resized | 0 | 0 |
| start cells moved | 0 | 0 |
| nets routed again | at most 220 | 207 |
| pins, pin order, outline | unchanged | unchanged |

## Status

Release 1.2 is signed off. In run r10, `make signoff` gives SIGNOFF PASS for
the 1.1 block (28 checks pass) and for the ECO (30 checks pass, frozen and
faults included), and every own check passes on both layouts: the
four-state reset check, the scan shift simulation, the SRAM clock and tree
checks at SS and FF, the floorplan check and the pin check. The lock check
had nothing to compare in that checkout, which lay outside the project's
usual place, and passes in the release run. No item stands in
`signoff/pending`. Run r10 (`runs/r10_release12.rst`) gives the cone, the
placement and routing of the change, the before-and-after table and the
causes of the 1.1 global-route overflow and setup losses.

Release 1.2: the release run (`signoff run --release` on the ECO
configuration, run r11 in `runs/r11_release12.rst`) gives SIGNOFF PASS with
32 checks passed on commit 3fc359e, on the build of r10; the commits after
it change documents and run records only. Continuous integration passed on
a clean clone of d4d14c7.

The RTL of the frozen design changed once after freeze, with its reason, in
the solver's hypothesis writer (specification section 10). A failure taken
from the controller's `last_status` instead of the sent pose's status is
reasoned to behave like the design at every port, so that fault of the
change was replaced by one the bench catches (run r10, section 4). The
plan's designed clock trunk was built and dropped for the tree builder's
tree, for the reasons in the specification's section on the clock tree.

## Hand-off views

`make handoff` builds the views that chip integration receives into
`build/handoff/` from the final 1.1 layout, and `make eco-handoff` the same
set into `build/eco/handoff/` from the 1.2 layout: the merged GDS, a LEF abstract,
Liberty timing models at SS, TT and FF in mode func, the scan-inserted
netlist with its chain order, one SPEF for all corners (the kit has one set
of RC rules), plain SDCs of the modes func and shift at SS, TT and FF, and
the clock report. The LEF abstract and the Liberty models are also committed,
those of 1.1 under `views/` and those of 1.2 under `views/1.2/`, and each
configuration's rebuilt check holds them equal to the rebuilt ones. The 1.2
abstract equals the 1.1 one in every pin, obstruction and the outline. The integration notes (`doc/integration.rst`) say how to
place, connect and time the block.

## Use

The test command is

    make test

which runs the unit benches and then the top-level bench through the
sign-off command. `make place` runs synthesis, floorplan and placement,
`make final` the layout through the ECO stage (`make eco`) to GDS,
`make handoff` the hand-off views, `make ci` what continuous integration
runs, and `make signoff` the layout, the views and the full sign-off of
1.1 and then of the 1.2 ECO. `make eco-tree`, `eco-cone`, `eco-layout`,
`eco-handoff` and `eco-checks` run the ECO's steps alone. `make cases` and
`make rom` regenerate the generated test problems and the solver's sequence
ROM.

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), Verilator 5, Python 3.11, OpenROAD-flow-scripts with
the ASAP7 platform, GNU patch and the z3 solver for the ECO, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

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
| eco/ | patches, cone comparison and layout script of the release 1.2 ECO, faults of the change |
| signoff/ | sign-off configurations of the block and the ECO, limits |
| views/ | committed hand-off LEF abstract and Liberty models of 1.1, and of 1.2 in views/1.2 |
| runs/ | run table and run records |
