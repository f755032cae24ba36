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
64-bit beats, and an interrupt tells software when a pose is sent, when
relocalization has failed and when the refinement of a sent pose stopped
early. It is one flat ASAP7 block, `prestatyn_ransac`, with a 1 GHz core
clock, a 200 MHz APB clock, 20 SRAM macros and 65,882
synthesized standard cells plus 728 spare cells, in a 4:1 strip
between its two neighbours.

![Routed block](runs/r29_final.png)

The routed layout above (release 3.0, run r29) shows, from west to east,
the inlier-list macros at the west edge, the hypothesis macros with the
APB crossing in the band between them, the solver, ranking and scoring
logic, and the 16 correspondence macros at the east end, with the
correspondence store's read multiplexers in the band between the two bank
rows. The correspondence pins sit on the north edge just west of the east
macros, the pose pins on the south edge below the solver, and the APB,
clock, reset and test pins on the west edge.

## Releases

Release 3.0 is the 1 GHz speed grade: the function of release 2.1 with the
core clock at 1.000 ns at SS, in the outline of release 2.0 with the same
pins and pin order. Its LEF abstract is byte for byte that of release 2.0.
The refine-stopped interrupt of 2.1 is part of the sources, and VERSION
stays 0x00010220. The FMA and the scoring pipeline were restructured for
the shorter cycle with their latencies kept, so every cycle budget and the
108,623 cycles per problem are those of 2.1. Release 2.1 remains the
900 MHz part, built from its commit. Each release is named by the commit
it is built from. The repository has no release tags.

| Release | Content | Built and signed off | Release run |
|---|---|---|---|
| 1.0 | first signed-off block | commit 5f20c47, runs r06 and r07 | r07 |
| 1.1 | fixed pin plan, SRAM clock aim, plain SDCs | layout and views at 3c27ad2, sign-off on 24766c8 (r08) | r09 at a20ede3 |
| 1.2 | pose-failed interrupt as an ECO on 1.1 | from the checkout of commit 3fc359e: `make signoff` at d4d14c7 (r10) | r11 at 3fc359e |
| 2.0 | revision B layout of the 1.2 function | `make signoff` at f1366ab from an empty build folder (r19); again in r22 | r20 at be96dc0, on the r19 build |
| 2.1 | refine-stopped interrupt, metal-only on 2.0, 900 MHz | `make signoff` at 5da4d71 from an empty build folder (r22) | r23 at a30883b, on the r22 build |
| 3.0 | 1 GHz speed grade of the 2.1 function | `make signoff` at e38c687 from an empty build folder (r29) | r30 at c2d5a38, on the r29 build |

## Targets and results

The table gives each target of the specification against the measured
figures of release 3.0, from run r29 (`make signoff SIGNOFF_ARGS=--record`
on commit e38c687 with a build folder that started empty), beside those of
release 2.1 from run r22. Figures that rest on the kit's abstract SRAM
views or the assumed SRAM power are marked as estimates.

| Target | Limit | Release 2.1 (r22) | Release 3.0 (r29) | Source |
|---|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 108,623 | 108,623 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +95.3 ps at 1.111 ns | +86.4 ps at 1.000 ns | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +13.6 ps (FF, both modes) | +14.3 ps func, +13.0 ps shift (FF) | sign-off slack |
| Clock insertion delay | 350 ps | 273.1 ps at SS | 291.0 ps at SS (191.9 at FF) | hand-off clock report |
| Clock skew, SRAM pins included | 80 ps | 28.8 ps at SS | 38.1 ps at SS, 35.1 ps at FF | hand-off clock report |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 25.4 ps at SS | all 20 pass, worst 26.9 ps at SS (31.3 at FF) | hand-off clock report |
| Hold buffers | under 10% of cell area | 2.11% (2,699 buffers) | 2.57% (4,171 hold cells and buffers) | own tree check |
| SLVT share of cells | 35% | 6.1% | 7.4% | own tree check |
| Die area, outline fixed at RTL freeze | 44,342 um2 | 44,342 um2 (414.72 x 106.92 um) | the same | sign-off goals |
| Static IR drop | 3% | 2.19% on VSS, 2.15% on VDD (estimate) | 2.30% on VSS, 2.26% on VDD (estimate) | sign-off ir |
| Slew, capacitance | kit and SDC | worst slew 241.4 ps, worst load 13.9 fF | worst slew 225.2 ps against 320 ps, worst load 14.0 fF against 23.0 | sign-off electrical |
| DRC, LVS, routing | clean | 0 violations | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 965 to 968 flops | 12 chains of 1,002 to 1,005 flops, 104 spare flops among them | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 62,383 synthesized, 686 spares | 65,882 synthesized, 76,787 of the function and 728 spares placed | sign-off size; own tree check |
| Power on the workload | none | 112.1 mW, 94.0 mW of it SRAM (estimate) | 120.4 mW, 99.4 mW of it SRAM (estimate) | sign-off power |

The revision's own aims, set in section 13 of the specification before
its first layout, are given below. A miss of one of them is written down
with its cause, and is not a miss of the specification.

| Aim of release 3.0 | Aim | r29 |
|---|---|---|
| setup slack at SS in func, extracted | at least +20 ps (sign-off goal) | +86.4 ps |
| hold in both modes at FF | met by the flow's own repair | +14.3 ps func, +13.0 ps shift, no fixed buffer |
| global-route overflow handed to detailed routing | none | none (own overflow check) |
| SLVT share of cells | at most 20% | 7.4% |
| hold-buffer area | at most 3% | 2.57% |
| skew at SS, SRAM pins included | at most 40 ps | 38.1 ps (hand-off), 39.2 ps (flow extraction) |
| every SRAM window at SS | at most 35 ps | 26.9 ps (hand-off), 30.4 ps (flow extraction) |
| LEF pins, pin order and outline | those of 2.0 | equal, the whole abstract byte for byte |

## Status

Release 3.0 is signed off at 1 GHz. In run r29, `make signoff
SIGNOFF_ARGS=--record` from an empty build folder on commit e38c687 gives
SIGNOFF PASS with 29 checks passed, and every own check that it runs
passes: the four-state reset check, the scan shift simulation through all
12 chains, the SRAM clock and tree checks at SS and FF, the floorplan, pin
and overflow checks. The release run r30 (`signoff run
signoff/prestatyn_ransac.toml --release` at c2d5a38 on the r29 build, in
a worktree beside the project's checkout, where the lock is compared)
gives SIGNOFF PASS with 31 checks passed, the lock, rebuilt, record and
faults checks included.
Continuous integration (`.ci/run` with an empty HOME) passed on a clean
clone of 73226e1 in 8 minutes.

Run r24 (`runs/r24_first_look.rst`) is the first look at 1 GHz, which
decided the FMA and scoring changes, run r25 (`runs/r25_trials.rst`) the
layout trials that set the repair margin and found the causes of the skew
and overflow misses, runs r26 to r28 (`runs/r26_candidate.rst`) the
candidate layout, its full sign-off and the hold cells, and run r29
(`runs/r29_release30.rst`) the release build with its before-and-after
table against release 2.1, worst paths and picture.

Open in release 3.0: the rtl check rests 705 of 37,566 compare points on
random cycles, among them the scoring pipeline's result and split
products; the
kit has no device LVS deck and no antenna rules; power and drop rest on
abstract, typical-only SRAM views; the drop with the SRAM powers scaled to
1 GHz (2.42%, `make drop-scaled`) is an estimate beside the signed-off
2.30%; the skew of 38.1 ps at SS leaves 1.9 ps of the revision's 40 ps aim;
the clock-gate bench checks the ranking network's gate on one problem of
eight records and not with scan or APB traffic; the proof of the list read
address covers the register block alone, and its reach into the list store
rests on two written facts about the store's read enable.

## Hand-off views

`make handoff` builds the views that chip integration receives into
`build/handoff/` from the final layout: the merged GDS, a LEF abstract,
Liberty timing models at SS, TT and FF in mode func, the scan-inserted
netlist with its chain order, one SPEF for all corners (the kit has one set
of RC rules), plain SDCs of the modes func and shift at SS, TT and FF, and
the clock report. The LEF abstract and the Liberty models of release 3.0
are also committed under `views/3.0/`, and the sign-off configuration's
rebuilt check holds them equal to the rebuilt ones. `views/2.0/` keeps the
LEF abstract of release 2.0, which that of 3.0 equals byte for byte. The
integration notes (`doc/integration.rst`) say how to place, connect and
time the block, and list the spare cells for a metal-only change.

## Use

The test command is

    make test

which runs the unit benches, the clock-gate bench, the proofs of the
interrupt's failure bit and of the list read address (`make formal`) and
then the top-level bench through the sign-off command. `make place` runs
synthesis, floorplan and placement, `make setup-screen` lists the placed
setup endpoints under a screen by unit, depth and wire, `make final` the
layout through the ECO stage (`make eco`) to GDS, `make handoff` the
hand-off views, `make ci` what continuous integration runs, and
`make signoff` the layout, the views, the full sign-off and the own checks,
the global-route overflow check (`make overflow-check`) among them.
`make cases` and `make rom` regenerate the generated test problems and the
solver's sequence ROM.

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), Verilator 5, Python 3.11, OpenROAD-flow-scripts with
the ASAP7 platform, SymbiYosys with ABC for the proofs, GNU patch, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, integration notes, review table |
| rtl/ | SystemVerilog, one module per file; rtl/gen holds generated files |
| model/ | bit-accurate reference model, solver compiler, case generator |
| tb/ | top-level testbench and SRAM simulation models |
| tests/ | unit benches (tests/unit), generated problems (tests/cases), faults (tests/faults), the proofs (tests/formal) |
| constraints/ | SDC of the modes func and shift |
| flow/ | flow settings and the floorplan, pin, power grid, placement, spare cell, scan and clock scripts |
| tools/ | tool-specific scripts and their notes |
| checks/ | the project's own checks of the layout |
| signoff/ | sign-off configuration and limits |
| views/ | committed hand-off LEF abstract and Liberty models of 3.0, and the LEF abstract of 2.0 |
| runs/ | run table and run records |
