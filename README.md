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
relocalization has failed and, from release 2.1, when the refinement of a
sent pose stopped early. It is one flat ASAP7 block, `prestatyn_ransac`,
with a 900 MHz core clock, a 200 MHz APB clock, 20 SRAM macros and about
62,383 synthesized standard cells plus 686 spare cells, in a 4:1
strip between its two neighbours.

![Routed block](runs/r19_final.png)

The routed layout above (release 2.0, run r19) shows, from west to east,
the inlier-list macros at the west edge, the hypothesis macros with the
APB crossing in the band between them, the solver, ranking and scoring
logic, and the 16 correspondence macros at the east end. The
correspondence pins sit on the north edge just west of the east macros, the
pose pins on the south edge below the solver, and the APB, clock, reset and
test pins on the west edge.

![Release 2.1 change](runs/r22_change.png)

The close view above (release 2.1, run r22, x 30 to 150 um, y 25 to
95 um) shows the metal-only change: the nets it routes again in yellow and
the 23 spare cells it takes in green, beside the register block and the
pose output registers.

## Releases

Release 2.0 is revision B of the layout: the function of release 1.2 in the
same outline with the same pins, with the inlier-list macros moved out of
the hypothesis macros' pin field, the sequence ROM padded, the grid's via
stacks kept off the macro pin fields and thinned where the banks' nets
cross, an 8 um cell-free strip in front of the hypothesis pin faces, 686
spare cells for metal-only changes and a setup margin of +55 ps. The 1.2
interrupt is part of the sources, so `make` builds release 2.0 from one
tree. Each release is named by the commit it is built from. The repository
has no release tags.

Release 2.1 adds the refine-stopped interrupt (IRQ_STATUS[2] and
IRQ_ENABLE[2], VERSION 0x000102) as a metal-only change on the routed 2.0
layout. The 2.0 sources and flow are not edited: `make` builds release 2.0,
then copies the tree, applies the patches under `eco/` and connects spare
cells of the 2.0 final database in a scripted ECO stage (`eco/eco.tcl`),
with no cell added, removed, moved or resized.

| Release | Content | Built and signed off | Release run |
|---|---|---|---|
| 1.0 | first signed-off block | commit 5f20c47, runs r06 and r07 | r07 |
| 1.1 | fixed pin plan, SRAM clock aim, plain SDCs | layout and views at 3c27ad2, sign-off on 24766c8 (r08) | r09 at a20ede3 |
| 1.2 | pose-failed interrupt as an ECO on 1.1 | from the checkout of commit 3fc359e: `make signoff` at d4d14c7 (r10) | r11 at 3fc359e |
| 2.0 | revision B layout of the 1.2 function | `make signoff` at f1366ab from an empty build folder (r19); again in r22 | r20 at be96dc0, on the r19 build |
| 2.1 | refine-stopped interrupt, metal-only on 2.0 | `make signoff` at 5da4d71 from an empty build folder (r22) | r23 at a30883b, on the r22 build |

A first layout of revision B (r15 at b2e838f, release run r16 at 82eea83)
passed the sign-off command but handed one gcell edge of global-route
overflow to the router; the layout of f1366ab replaces it with the same
pins and the same LEF abstract.

## Targets and results

The table gives each target of the specification against the measured
figures of releases 2.0 and 2.1. Every figure comes from run r22:
`make signoff` on commit 5da4d71 in a worktree of the project with a build
folder that started empty, which builds both layouts. The 2.0 layout of
r22 is byte for byte that of r19. Figures that rest on the kit's abstract
SRAM views or the assumed SRAM power are marked as estimates.

| Target | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 108,623 | 108,623 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +95.3 ps | +95.3 ps | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +13.6 ps (FF, both modes) | +13.6 ps (FF, both modes) | sign-off slack |
| Clock insertion delay | 350 ps | 272.8 ps worst pin at SS (179.4 at FF) | 273.1 ps at SS (179.6 at FF) | own tree check |
| Clock skew, SRAM pins included | 80 ps | 28.8 ps at SS, 27.1 ps at FF | 28.8 ps at SS, 27.1 ps at FF | own tree check |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 25.4 ps at SS (24.1 at FF) | the same | own SRAM clock check |
| Hold buffers | under 10% of cell area | 2.11% (2,699 buffers) | 2.11% (2,699 buffers) | own tree check |
| SLVT share of cells | 35% | 6.1% | 6.1% | own tree check |
| Die area, outline fixed at RTL freeze | 44,342 um2 | 44,342 um2 (414.72 x 106.92 um) | the same | sign-off goals |
| Static IR drop | 3% | 2.19% on VSS, 2.15% on VDD (estimate) | the same (estimate) | sign-off ir |
| Slew, capacitance | kit and SDC | worst slew 241.2 ps against 320 ps, worst load 13.9 fF against 23.0 | worst slew 241.4 ps, worst load 13.9 fF | sign-off electrical |
| DRC, LVS, routing | clean | 0 violations | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 965 to 968 flops, 98 spare flops among them | the same chains and lengths | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 62,383 synthesized, 72,084 of the function and 686 spare placed | the same cells; 23 spares connected | sign-off size; own tree check |
| Power on the workload | none | 112.08 mW, 93.97 mW of it SRAM (estimate) | 112.09 mW (estimate) | sign-off power |

The clock figures come from the hand-off clock report, which runs the own
checks on the hand-off parasitics. The revision's own aims, set before the
first run, are given below. A miss of one of them is written down with its
cause, and is not a miss of the specification.

| Aim of revision B | Aim | r15 | r19 |
|---|---|---|---|
| global-route overflow handed to detailed routing | none | 1 gcell edge, missed | none |
| setup slack at SS in func, extracted | at least +55 ps (sign-off goal) | +91.4 ps | +95.3 ps |
| hold-buffer area | at most 2.56% (1.1) | 2.08% | 2.11% |
| worst SRAM window at SS | at most 28.4 ps (1.1) | 25.9 ps | 25.4 ps |
| skew at SS, SRAM pins included | at most 31.5 ps (1.1) | 46.5 ps, missed | 28.8 ps |
| LEF pins, pin order and outline | those of 1.2 | equal | equal, the whole abstract byte for byte |

The change of release 2.1 has its own targets, set before its first run,
and the goals of its sign-off configuration hold the first five.

| Target of release 2.1 | Aim | r22 |
|---|---|---|
| cells added, removed, moved or resized | none (frozen base layers) | none |
| nets routed again | at most 51 | 45 |
| setup slack at SS in func | at least +55 ps | +95.3 ps |
| frozen layers and views | base layers, pins, pin order, outline, clock tree, V7 to M9 | unchanged; LEF abstract byte for byte that of 2.0 |
| masks changed | none below M2 or above M7 | V1 to V6 and M2 to M7; M1's merged geometry unchanged |
| outputs of 2.0 | unchanged | only pose_data[52] moves, by +3.2 ps at SS |
| scan chains | those of 2.0 | the same order and lengths |

## Status

Releases 2.0 and 2.1 are signed off. In run r22, `make signoff
SIGNOFF_ARGS=--record` from an empty build folder on commit 5da4d71 gives
SIGNOFF PASS for release 2.0 with 30 checks passed and for release 2.1 with
31 checks passed, the lock, frozen and faults checks included, and every own
check that it runs passes on both layouts: the four-state reset check (on
the patched RTL and on the 2.1 netlist, with a netlist whose irq register
lost its reset refused), the scan shift simulation through all 12 chains
with the 2.0 lengths, the SRAM clock and tree checks at SS and FF and the
pin check on both, the floorplan and overflow checks of 2.0, and for 2.1
the count of routed shapes on the cut nets, the routed lengths and the
layer-by-layer GDS comparison. The release
run r23 (`signoff run signoff/prestatyn_ransac_eco.toml --release` at
a30883b on the r22 build) gives SIGNOFF PASS for release 2.1 with 32 checks
passed, the lock, rebuilt, frozen, record and faults checks included.
Continuous integration (`.ci/run` with an empty HOME) passed on a clean
clone of 5da4d71 in 633 s, with run r22 building beside it.

Run r22 (`runs/r22_release21.rst`) gives the spare cells taken with their
places and routed lengths, the nets routed again, the timing of the new
paths, the changed masks, the before-and-after table against 2.0 and the
close view. Run r21 (`runs/r21_release21.rst`), the first build of 2.1 from
an empty folder, signed off 2.0 again and showed that the first mapping,
which read the status bit from the QN of its beat register, delayed
`pose_data[52]` by 99 ps at SS; it was stopped and replaced. The change
reads that bit from the output's net after its buffer, which costs 3.2 ps,
and the ECO stage now compares every output with the start layout.

Open in release 2.1: the status bit of the sent beat is read from the net
of `pose_data[52]`, so the SoC's load on that output is also a load of the
event logic (timed, with +205.6 ps of setup at SS). The change's mutant
draw in the changed modules (`make eco-mutants`, run on the trial build
before r22) caught 29 of 30 and 19 of 20 and leaves two survivors that no
test through the ports reaches, the capture enable of the list read
address and the ranking clock gate's enable. Open from 2.0: on the flow's own extraction the worst SRAM window is
28.7 ps against its aim of 28.4 ps; power and drop rest on abstract,
typical-only SRAM views; the rtl check rests 512 of 36,270 points (513 of
36,276 for 2.1) on random cycles; drc judges 93 of 462 windows; the kit has no
device LVS deck and no antenna rules; mode shift's hold on the APB inputs
rests on the 2.0 ECO stage's buffers.

Release 2.0 remains as r19 and r20 signed it off. Run r17
(`runs/r17_overflow.rst`) found why r15 handed one gcell edge of overflow
to the router, and run r19 (`runs/r19_release20.rst`) gives its
before-and-after table against release 1.2 and its pictures.

## Hand-off views

`make handoff` builds the views that chip integration receives into
`build/handoff/` from the final layout: the merged GDS, a LEF abstract,
Liberty timing models at SS, TT and FF in mode func, the scan-inserted
netlist with its chain order, one SPEF for all corners (the kit has one set
of RC rules), plain SDCs of the modes func and shift at SS, TT and FF, and
the clock report. The LEF abstract and the Liberty models are also
committed under `views/`, and the sign-off configuration's rebuilt check
holds them equal to the rebuilt ones. `make eco-handoff` builds the views
of release 2.1 into `build/eco/handoff/`, and `views/2.1/` holds its LEF
abstract and models beside those of 2.0. The LEF abstract of release 2.1 is
byte for byte that of 2.0, 1.2 and 1.1. The integration notes
(`doc/integration.rst`) say how to place, connect and time the block, and
list the spare cells for a metal-only change.

## Use

The test command is

    make test

which runs the unit benches, the proof of the interrupt's failure bit
(`make formal`) and then the top-level bench through the sign-off command.
`make place` runs synthesis, floorplan and placement, `make final` the
layout through the ECO stage (`make eco`) to GDS, `make handoff` the
hand-off views, `make ci` what continuous integration runs, and
`make signoff` the layout, the views, the full sign-off and the own checks,
the global-route overflow check (`make overflow-check`) among them.
`make cases` and `make rom` regenerate the generated test problems and the
solver's sequence ROM. For release 2.1, `make eco-tree` writes the patched
copy of the tree, `make eco-bench`, `make eco-unit` and `make eco-mutants`
run its bench, unit benches and mutants of the changed modules,
`make eco-layout` applies the change to the 2.0 final database,
`make eco-handoff` builds its views and `make eco-checks` its own checks;
`make signoff` runs them all.

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts), Verilator 5, Python 3.11, OpenROAD-flow-scripts with
the ASAP7 platform, SymbiYosys with ABC for the proof, GNU patch, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, integration notes, review table |
| rtl/ | SystemVerilog, one module per file; rtl/gen holds generated files |
| model/ | bit-accurate reference model, solver compiler, case generator |
| tb/ | top-level testbench and SRAM simulation models |
| tests/ | unit benches (tests/unit), generated problems (tests/cases), faults (tests/faults), the proof (tests/formal) |
| eco/ | release 2.1: RTL, model, bench and unit-bench patches, faults, the ECO stage and its make targets |
| constraints/ | SDC of the modes func and shift |
| flow/ | flow settings and the floorplan, pin, power grid, placement, spare cell, scan and clock scripts |
| tools/ | tool-specific scripts and their notes |
| checks/ | the project's own checks of the layout |
| signoff/ | sign-off configurations (the block, the change and its mutant draw) and limits |
| views/ | committed hand-off LEF abstract and Liberty models of 2.0, and of 2.1 under views/2.1 |
| runs/ | run table and run records |
