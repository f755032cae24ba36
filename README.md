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
clock, a 200 MHz APB clock, 20 SRAM macros and 56,607
synthesized standard cells plus 616 spare cells, in a 4:1 strip
between its two neighbours. Registers that share an enable sit behind
1,087 clock gates that synthesis infers.

![Routed block](runs/r37_final.png)

The routed layout above (release 3.3, run r37) shows, from west to east,
the inlier-list macros at the west edge, the hypothesis macros with the
APB crossing in the band between them, the solver, ranking and scoring
logic, and the 16 correspondence macros at the east end, with the
correspondence store's read multiplexers in the band between the two bank
rows. The correspondence pins sit on the north edge just west of the east
macros, the pose pins on the south edge below the solver, and the APB,
clock, reset and test pins on the west edge.

## Releases

Release 3.3 repairs the solver's P3P program a second time. Each line of
the degenerate conic is now spanned through its largest component and met
with the gamma term of the conic pencil, so a line with a small or zero
component, or one on which another member of the pencil nearly vanishes,
loses no root. A well-conditioned sample that release 3.2 wrote invalid
(the four-point scene of seed 12,448 in two of its 24 orders) now gives its
hypothesis, and so do samples with s0 on the optical axis and s1 and s2 at
one depth. From exact records, 494 of 496 valid random samples of the unit
test land within one LSB of the true pose, the worst 2 LSB off. The P3P
block takes 1,386 slots where it took 1,302, so a problem takes 119,663
cycles, 1.9% under the limit of 122,000. Everything else is as in release
3.2, and the layout is a new build by the flow of release 3.1.

Release 3.2 repaired the P3P program first. The chosen root's depths are
refined by three Newton steps on the three distance equations, and the
root is kept only if every sample point stays more than 1 map unit in
front of the camera and the equations hold to FP32 precision, so a sample
without a real root gives no valid hypothesis. The solver machine and
every other unit are unchanged, and so are the ports, registers, VERSION,
interrupts, outline, pins and the LEF abstract.

Release 3.1 recovers logic power at the 1 GHz speed grade. Synthesis
infers clock gates of the kit's ICG cell for register groups of 8 bits or
more that share an enable, with the SRAM interface registers and the APB
crossing kept out, the FMA's stage registers and the solver's operand
registers load only with a valid operation, and the ECO stage moves
data-path cells to a higher threshold voltage where setup allows. The
function, VERSION (0x00010220), clocks, modes, outline, pins and pin order
are those of release 3.0, its LEF abstract is byte for byte that of 2.0
and 3.0, and it adds no cycle to a problem. The bound on the clock
crossings and resets is derived again for 1.000 ns (965 ps). Release 3.0
remains buildable from its commit.

Release 3.0 is the 1 GHz speed grade: the function of release 2.1 with the
core clock at 1.000 ns at SS, in the outline of release 2.0 with the same
pins and pin order. Its LEF abstract is byte for byte that of release 2.0.
The refine-stopped interrupt of 2.1 is part of the sources, and VERSION
stays 0x00010220. The FMA and the scoring pipeline were restructured for
the shorter cycle with their latencies kept, so every cycle budget and the
cycles per problem are those of 2.1. Release 2.1 remains the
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
| 3.1 | logic power recovery at 1 GHz | `make signoff` at 63bd869 from an empty build folder (r33) | r34 at cbc514a, on the r33 build |
| 3.2 | P3P repair at 1 GHz | `make signoff` at 3561677 from an empty build folder (r35) | r36 at d4e04e0, on the r35 build |
| 3.3 | P3P line repair at 1 GHz | `make signoff` at 0050735 from an empty build folder (r37) | r38 at c867f5b, on the r37 build |

## Targets and results

The table gives each target of the specification against the measured
figures of release 3.3, from run r37 (`make signoff SIGNOFF_ARGS=--record`
on commit 0050735 with a build folder that started empty), beside those of
release 3.2 from run r35. Figures that rest on the kit's abstract SRAM
views or the assumed SRAM power are marked as estimates.

| Target | Limit | Release 3.2 (r35) | Release 3.3 (r37) | Source |
|---|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 116,975 | 119,663 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +34.7 ps at 1.000 ns | +36.1 ps at 1.000 ns | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +11.4 ps func, +7.5 ps shift (FF) | +15.6 ps func, +16.4 ps shift (FF) | sign-off slack |
| Clock insertion delay | 350 ps | 309.8 ps at SS (197.0 at FF) | 309.4 ps at SS (195.9 at FF) | hand-off clock report |
| Clock skew, SRAM pins included | 80 ps | 41.2 ps at SS, 25.3 ps at FF | 34.9 ps at SS, 27.1 ps at FF | hand-off clock report |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 32.8 ps at SS (21.5 at FF) | all 20 pass, worst 27.8 ps at SS (24.1 at FF) | hand-off clock report |
| Hold buffers | under 10% of cell area | 2.55% (4,190 hold cells and buffers) | 2.73% (4,354 hold cells and buffers) | own tree check |
| SLVT share of cells | 35% | 4.3% | 4.2% | own tree check |
| Die area, outline fixed at RTL freeze | 44,342 um2 | 44,342 um2 (414.72 x 106.92 um) | the same | sign-off goals |
| Static IR drop | 3% | 2.30% on VSS, 2.26% on VDD (estimate) | 2.30% on VSS, 2.26% on VDD (estimate) | sign-off ir |
| Slew, capacitance | kit and SDC | worst slew 268.0 ps against 320 ps, worst load 11.5 fF against 23.0 | worst slew 286.6 ps against 320 ps, worst load 12.4 fF against 23.0 | sign-off electrical |
| DRC, LVS, routing | clean | 0 violations | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 1,000 to 1,003 flops, 86 spare flops among them | 12 chains of 1,001 to 1,004 flops, 88 spare flops among them | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 55,773 synthesized, 66,846 of the function and 602 spares placed | 56,607 synthesized, 67,628 of the function and 616 spares placed | sign-off size; own tree check |
| Power on the workload | none | 112.9 mW, 99.4 mW of it SRAM (estimate) | 112.9 mW, 99.4 mW of it SRAM (estimate) | sign-off power |

Release 3.3 keeps the aims of release 3.1, set in section 14.9 of the
specification, except that the cycles per problem are bound only by the
limit. A miss of one of them is written down with its cause, and is not a
miss of the specification. Release 3.3 meets all of them.

| Aim of releases 3.1 to 3.3 | Aim | r37 |
|---|---|---|
| logic power on the workload at TT (sign-off power less the SRAM share) | at least 15% under 3.0's 20.96 mW (goal power_mw at most 117.2 mW) | 13.50 mW, 35.6% under (power_mw 112.89 mW, estimate) |
| setup slack at SS in func, extracted | at least +20 ps (sign-off goal) | +36.1 ps |
| hold in both modes at FF | met by the flow's own repair | +15.6 ps func, +16.4 ps shift, no fixed buffer |
| global-route overflow handed to detailed routing | none | none (own overflow check) |
| SLVT share of cells | at most 20% | 4.2% |
| hold-buffer area | at most 3% | 2.73% |
| skew at SS, SRAM pins included | at most 40 ps | 34.9 ps (hand-off), 38.8 ps (flow extraction) |
| every SRAM window at SS | at most 35 ps | 27.8 ps (hand-off) |
| insertion delay at SS | at most 350 ps | 309.4 ps |
| LEF pins, pin order and outline | those of 2.0 | equal, the whole abstract byte for byte |
| cycles per problem | within the limit of 122,000 | 119,663, 1.9% under |
| scan chains | 12 within 10% | 1,001 to 1,004 flops |

Release 3.2 missed the skew aim by 1.2 ps (41.2 ps in the hand-off report
of r35), because bank 3's point macro stayed 5 ps early with its clock
buffers already at RVT. In r37 the ECO stage trimmed five SRAM clocks and
needed no delay buffer, and the two clocks that stay early, both of bank 6,
are 6.1 and 6.4 ps early (run record r37).

## Status

Release 3.3 is signed off at 1 GHz. In run r37, `make signoff
SIGNOFF_ARGS=--record` from an empty build folder on commit 0050735, in a
worktree beside the project's checkout, gives SIGNOFF PASS with 30 checks
passed, the lock, bench, rebuilt and goals checks among them, and every
own check that it runs passes: the four-state reset check, the scan shift
simulation through all 12 chains, the SRAM clock and tree checks at SS and
FF, the floorplan, pin and overflow checks. The release run r38
(`signoff run signoff/prestatyn_ransac.toml --release` at c867f5b on
the r37 build) gives SIGNOFF PASS with 31 checks passed, the lock, rebuilt,
record, goals and faults checks included.
`make test` passes: the unit benches, among them the P3P tests of the
programs, the solver bench's run of the P3P case samples and the top-level
bench of the four P3P cases, the proofs, and the top-level bench through
the sign-off command (bench, coverage and mutants). Continuous integration
(`.ci/run` with an empty HOME) passed on a clean clone of fa9cee4 in
4 minutes.

Run r37 (`runs/r37_release33.rst`) is the release build with the cause and
change of the P3P line repair, its model figures and before-and-after table
against release 3.2 and its worst paths. Runs r35 and r36 are the release
build and release run of release 3.2, and runs r31 to r34 the power
breakdown, trials, release build and release run of release 3.1.

Open in release 3.3:

- P3P rejects 4 of the 3,000 noise-free four-point scenes of the scene
  generator (seeds 10,000 to 12,999). Two fall under the collinearity
  rule of specification section 3.9, at 0.25 and 0.41 degrees at s0,
  although the second has a well-conditioned root (condition number 289).
  The other two have no real root once their bearings are rounded to
  Q2.13.
- Where the cubic of the degenerate conic has three roots close together,
  FP32 does not fix the conic's lines, and a sample with a real root can
  still be written invalid: 1 of 19,770 scene-generator quadruples with
  exact bearings and a condition number up to 1,000 in the model, and 1
  of the 500 samples of the exact-record unit test. Where the distance
  equations are poorly conditioned, a hypothesis from exact records can be
  a few LSB off (2 LSB at worst in that test).
- The Newton start of the cubic's root can lie far beyond the root where
  the cubic's two stationary points nearly meet, and five steps then leave
  it well short: 37% off in 1 of 5,000 model samples with s0 on the axis,
  which still gave the exact pose.
- NUM_HYP = 64 misses its cycle limit (166,022 cycles by the model against
  154,000), which matters only for a larger batch.
- The rtl check rests 475 of 37,568 compare points on random cycles, among
  them the scoring pipeline's stage registers.
- The kit has no device LVS deck and no antenna rules, and power and drop
  rest on abstract, typical-only SRAM views.
- The threshold-voltage recovery saves little at TT, where leakage is
  under 1% of logic power.
- The clock-gate bench checks the load, solver and scoring gates only in
  reset, since the specification states no exact rule for them outside it.
- The proof of the list read address covers the register block alone, and
  its reach into the list store rests on two written facts about the
  store's read enable.

The scripts and patches of the metal-only change of release 2.1 are kept
under `eco/` and run from a checkout of commit 5da4d71.

## Hand-off views

`make handoff` builds the views that chip integration receives into
`build/handoff/` from the final layout: the merged GDS, a LEF abstract,
Liberty timing models at SS, TT and FF in mode func, the scan-inserted
netlist with its chain order, one SPEF for all corners (the kit has one set
of RC rules), plain SDCs of the modes func and shift at SS, TT and FF, and
the clock report. The LEF abstract and the Liberty models of release 3.3
are also committed under `views/3.3/`, and the sign-off configuration's
rebuilt check holds them equal to the rebuilt ones. `views/3.2/`,
`views/3.1/` and `views/3.0/` keep those of releases 3.2, 3.1 and 3.0, and
`views/2.0/` the LEF abstract of release 2.0, which those of 3.0 to 3.3
equal byte for byte. The
integration notes (`doc/integration.rst`) say how to place, connect and
time the block, and list the spare cells for a metal-only change.

## Use

The test command is

    make test

which runs the unit benches, the clock-gate bench, a top-level bench of
the P3P cases at the ports (`tests/unit/toplevel`), the proofs of the
interrupt's failure bit and of the list read address (`make formal`) and
then the top-level bench through the sign-off command. `make place` runs
synthesis, floorplan and placement, `make setup-screen` lists the placed
setup endpoints under a screen by unit, depth and wire, `make final` the
layout through the ECO stage (`make eco`) to GDS, `make handoff` the
hand-off views, `make power-breakdown` the power of a signed-off layout by
class, unit and threshold voltage, `make crossing-paths` the worst
crossing and reset paths against their bound, `make ci` what continuous
integration runs, and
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
| views/ | committed hand-off LEF abstract and Liberty models of 3.3, 3.2, 3.1 and 3.0, and the LEF abstract of 2.0 |
| runs/ | run table and run records |
