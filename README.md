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
64-bit beats, and an interrupt tells software when a pose is sent and when
relocalization has failed. It is one flat ASAP7 block, `prestatyn_ransac`,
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

| Release | Content | Built and signed off | Release run |
|---|---|---|---|
| 1.0 | first signed-off block | commit 5f20c47, runs r06 and r07 | r07 |
| 1.1 | fixed pin plan, SRAM clock aim, plain SDCs | layout and views at 3c27ad2, sign-off on 24766c8 (r08) | r09 at a20ede3 |
| 1.2 | pose-failed interrupt as an ECO on 1.1 | from the checkout of commit 3fc359e: `make signoff` at d4d14c7 (r10) | r11 at 3fc359e |
| 2.0 | revision B layout of the 1.2 function | `make signoff` at f1366ab from an empty build folder (r19) | r20 at be96dc0, on the r19 build |

A first layout of revision B (r15 at b2e838f, release run r16 at 82eea83)
passed the sign-off command but handed one gcell edge of global-route
overflow to the router; the layout of f1366ab replaces it with the same
pins and the same LEF abstract.

## Targets and results

The table gives each target of the specification against the measured
figure of release 2.0. Every figure comes from run r19: `make signoff` on
commit f1366ab in the project's checkout with a build folder that started
empty. Figures that rest on the kit's abstract SRAM views or the assumed
SRAM power are marked as estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 108,623 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +95.3 ps | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +13.6 ps (FF, both modes) | sign-off slack |
| Clock insertion delay | 350 ps | 272.8 ps worst pin at SS (179.4 at FF) | own tree check |
| Clock skew, SRAM pins included | 80 ps | 28.8 ps at SS, 27.1 ps at FF | own tree check |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 25.4 ps at SS (24.1 at FF) | own SRAM clock check |
| Hold buffers | under 10% of cell area | 2.11% (2,699 buffers) | own tree check |
| SLVT share of cells | 35% | 6.1% | own tree check |
| Die area, outline fixed at RTL freeze | 44,342 um2 | 44,342 um2 (414.72 x 106.92 um) | sign-off goals |
| Static IR drop | 3% | 2.19% on VSS, 2.15% on VDD (estimate) | sign-off ir |
| Slew, capacitance | kit and SDC | worst slew 241.2 ps against 320 ps, worst load 13.9 fF against 23.0 | sign-off electrical |
| DRC, LVS, routing | clean | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 965 to 968 flops, 98 spare flops among them | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 62,383 synthesized, 72,084 of the function and 686 spare placed | sign-off size; own tree check |
| Power on the workload | none | 112.08 mW, 93.97 mW of it SRAM (estimate) | sign-off power |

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

## Status

Release 2.0 is signed off. In run r19, `make signoff SIGNOFF_ARGS=--record`
from an empty build folder on commit f1366ab gives SIGNOFF PASS with 30
checks passed, the lock check included, and every own check that it runs
passes: the four-state reset check, the scan shift simulation through all
12 chains, the SRAM clock and tree checks at SS and FF, the floorplan and
pin checks, and the global-route overflow check. The release run r20
(`signoff run --release` at be96dc0 on the r19 build) gives SIGNOFF PASS
with 31 checks passed, the lock, rebuilt, record and faults checks
included. Continuous integration (`.ci/run` with an empty HOME) passed
on a clean clone of fb821a4 in 12 minutes on an otherwise idle machine.

Run r17 (`runs/r17_overflow.rst`) found why r15 handed one edge to the
router and removed it. Over the east banks' first column M6 is the only
horizontal layer, and the six-row pads of the strap via stacks left one M6
track of six in their gcells; those stacks, and the ones over the logic,
now keep two cut rows. In front of the hypothesis pin faces about 500 data
nets run upright between the two faces, and the vertical tracks there were
full; the cell-free strip in front of the faces is now 8 um wide instead
of 4. Global routing now hands no edge on, and its tightest place is at
93% of what detailed routing can fill. The layout took 2.5% more wire, and
the drop rose by 0.07 points.

All aims of the revision are met on the hand-off parasitics. On the flow's
own extraction, which `make signoff`'s clock checks also read, the worst
SRAM window is 28.7 ps at the 256x64 macro of bank 4, 0.3 ps over its aim
of 28.4 ps, and the skew is 31.0 ps. The worst hold slack is +13.6 ps at
FF, into the ranking network's result; in mode shift it rests on the ECO
stage's two buffers on each APB address, data and strobe input, since the
flow repairs hold in mode func only.

Run r19 (`runs/r19_release20.rst`) gives the before-and-after table
against release 1.2 and r15, the routed picture, a close view of the west
end, the map of the spare groups, the five worst setup paths and what was
not run, and run r20 (`runs/r20_release20.rst`) the release run. Run r18, the same command one commit earlier, failed only its faults
check because the disk was full, and was repeated as r19. Runs r12 to r16
give the builds at global routing that chose the list macros' place and
the revision's first settings, the first sign-off, which failed on the
static drop over the narrow macros (r13), the second, which missed hold in
mode shift on APB inputs (r14), and the first signed-off layout of the
revision (r15, r16).

## Hand-off views

`make handoff` builds the views that chip integration receives into
`build/handoff/` from the final layout: the merged GDS, a LEF abstract,
Liberty timing models at SS, TT and FF in mode func, the scan-inserted
netlist with its chain order, one SPEF for all corners (the kit has one set
of RC rules), plain SDCs of the modes func and shift at SS, TT and FF, and
the clock report. The LEF abstract and the Liberty models are also
committed under `views/`, and the sign-off configuration's rebuilt check
holds them equal to the rebuilt ones. The LEF abstract of release 2.0 is
byte for byte that of releases 1.1 and 1.2. The integration notes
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
solver's sequence ROM.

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
| constraints/ | SDC of the modes func and shift |
| flow/ | flow settings and the floorplan, pin, power grid, placement, spare cell, scan and clock scripts |
| tools/ | tool-specific scripts and their notes |
| checks/ | the project's own checks of the layout |
| signoff/ | sign-off configuration and limits |
| views/ | committed hand-off LEF abstract and Liberty models |
| runs/ | run table and run records |
