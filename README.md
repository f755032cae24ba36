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
clock, a 200 MHz APB clock, 20 SRAM macros and 57,728
synthesized standard cells plus 616 spare cells, in a 4:1 strip
between its two neighbours. Registers that share an enable sit behind
1,087 clock gates that synthesis infers.

![Routed block](runs/r41_final.png)

The routed layout above (release 3.4, run r41) shows, from west to east,
the inlier-list macros at the west edge, the hypothesis macros with the
APB crossing in the band between them, the solver, ranking and scoring
logic, and the 16 correspondence macros at the east end, with the
correspondence store's read multiplexers in the band between the two bank
rows. The correspondence pins sit on the north edge just west of the east
macros, the pose pins on the south edge below the solver, and the APB,
clock, reset and test pins on the west edge.

## Releases

Release 3.4 repairs the solver's P3P program a third time, so that a sample
whose pose is well determined by its records gives its root whatever the
spread of its depths. The solver takes s0 to s2 in the order that keeps the
cubic of the degenerate conic away from a triple root, bounds the start of
the cubic's Newton iteration by its cubic growth, meets each line of the
conic with the pencil member that stays large on it, screens the candidates
against a floor relative to their own depths, and chooses among them by the
offset of s3 from its bearing line. The points count as collinear by the
largest angle of their triangle. In the programs unit test of 2,000 exact
samples with depths from 2 to 8,192 map units, the 1,309 that are well
determined are all valid and on their true root, where release 3.3 wrote
95 of them invalid and sent 5 on another root. The P3P block takes 1,397
slots where it took 1,386, with two Newton steps on the distance equations
instead of three, so a problem takes 120,015 cycles, 1.6% under the limit
of 122,000. In the layout, the hold pass of the test paths gives the APB
inputs 10 ps more and buffers an output port that it leaves on a hold
cell, and the cell-free strip in front of the hypothesis pins widens from
8 to 10 um. Everything else is as in release 3.3.

Release 3.3 repaired the P3P program a second time. Each line of the
degenerate conic was spanned through its largest component and met with
the gamma term of the conic pencil, so a line with a small or zero
component lost no root.

Release 3.2 repaired the P3P program first. The chosen root's depths are
refined by Newton steps on the three distance equations, and the root is
kept only if every sample point stays more than 1 map unit in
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
| 3.4 | P3P repair for widely spread depths at 1 GHz | `make signoff` at c0987a2 from an empty build folder (r41) | r42 at 664ae05, on the r41 build |

## Targets and results

The table gives each target of the specification against the measured
figures of release 3.4, from run r41 (`make signoff SIGNOFF_ARGS=--record`
on commit c0987a2 with a build folder that started empty), beside those of
release 3.3 from run r37. Figures that rest on the kit's abstract SRAM
views or the assumed SRAM power are marked as estimates.

| Target | Limit | Release 3.3 (r37) | Release 3.4 (r41) | Source |
|---|---|---|---|---|
| Cycles per 1,024-record problem | 122,000 at NUM_HYP 32 | 119,663 | 120,015 | bench run workload |
| Setup, func, SS 0.63 V 100 C, 5% OCV, 35 ps | 0 ps | +36.1 ps at 1.000 ns | +35.9 ps at 1.000 ns | sign-off slack |
| Hold, both modes, SS/TT/FF, 8 ps | 0 ps | +15.6 ps func, +16.4 ps shift (FF) | +15.1 ps func, +6.3 ps shift (FF) | sign-off slack |
| Clock insertion delay | 350 ps | 309.4 ps at SS (195.9 at FF) | 321.3 ps at SS (201.1 at FF) | hand-off clock report |
| Clock skew, SRAM pins included | 80 ps | 34.9 ps at SS, 27.1 ps at FF | 36.1 ps at SS, 29.9 ps at FF | hand-off clock report |
| SRAM clock within 80 ps of its interface registers | 80 ps | all 20 pass, worst 27.8 ps at SS (24.1 at FF) | all 20 pass, worst 28.0 ps at SS (21.3 at FF) | hand-off clock report |
| Hold buffers | under 10% of cell area | 2.73% (4,354 hold cells and buffers) | 3.10% (4,896 hold cells and buffers) | own tree check |
| SLVT share of cells | 35% | 4.2% | 3.9% | own tree check |
| Die area, outline fixed at RTL freeze | 44,342 um2 | 44,342 um2 (414.72 x 106.92 um) | the same | sign-off goals |
| Static IR drop | 3% | 2.30% on VSS, 2.26% on VDD (estimate) | 2.30% on VSS, 2.26% on VDD (estimate) | sign-off ir |
| Slew, capacitance | kit and SDC | worst slew 286.6 ps against 320 ps, worst load 12.4 fF against 23.0 | worst slew 301.5 ps against 320 ps, worst load 12.8 fF against 23.0 | sign-off electrical |
| DRC, LVS, routing | clean | 0 violations | 0 violations | sign-off drc, lvs, routing |
| Scan | 12 chains within 10% | 12 chains of 1,001 to 1,004 flops, 88 spare flops among them | 12 chains of 1,001 to 1,003 flops | own scan shift simulation |
| Standard cells | 100,000 ceiling, about 50,000 planned | 56,607 synthesized, 67,628 of the function and 616 spares placed | 57,728 synthesized, 69,311 of the function and 616 spares placed | sign-off size; own tree check |
| Power on the workload | none | 112.9 mW, 99.4 mW of it SRAM (estimate) | 113.0 mW, 99.4 mW of it SRAM (estimate) | sign-off power |

Release 3.4 keeps the aims of release 3.1, set in section 14.9 of the
specification, except that the cycles per problem are bound only by the
limit. A miss of one of them is written down with its cause, and is not a
miss of the specification. Release 3.4 misses one of them, the area of the
hold buffers, by 0.10 points.

| Aim of releases 3.1 to 3.4 | Aim | r41 |
|---|---|---|
| logic power on the workload at TT (sign-off power less the SRAM share) | at least 15% under 3.0's 20.96 mW (goal power_mw at most 117.2 mW) | 13.57 mW, 35.3% under (power_mw 112.96 mW, estimate) |
| setup slack at SS in func, extracted | at least +20 ps (sign-off goal) | +35.9 ps |
| hold in both modes at FF | met by the flow's own repair | +15.1 ps func, +6.3 ps shift, no fixed buffer |
| global-route overflow handed to detailed routing | none | none (own overflow check) |
| SLVT share of cells | at most 20% | 3.9% |
| hold-buffer area | at most 3% | **missed**: 3.10% |
| skew at SS, SRAM pins included | at most 40 ps | 36.1 ps (hand-off) |
| every SRAM window at SS | at most 35 ps | 28.0 ps (hand-off) |
| insertion delay at SS | at most 350 ps | 321.3 ps |
| LEF pins, pin order and outline | those of 2.0 | equal, the whole abstract byte for byte |
| cycles per problem | within the limit of 122,000 | 120,015, 1.6% under |
| scan chains | 12 within 10% | 1,001 to 1,003 flops |

The first release build of 3.4, run r39, kept the strip in front of the
hypothesis pins at 8 um. Its global routing handed 23 tracks on 16 gcell
edges to detailed routing where the band between the hypothesis macros
meets the solver, where the new netlist puts more hold cells, and its skew
at SS was 46.5 ps. With the strip at 10 um (run r41) nothing overflows and
the skew is 36.1 ps, but the layout holds 429 more hold cells and buffers,
3.10% of the cell area against the aim of 3%.

## Status

Release 3.4 is signed off at 1 GHz. In run r41, `make signoff
SIGNOFF_ARGS=--record` from an empty build folder on commit c0987a2, in a
worktree beside the project's checkout, 29 checks passed, the lock, bench
and goals checks among them. The faults check could not copy the project
for lack of disk space. With old build folders removed it passed alone
(8 of 8 faults caught), and the own checks, run after the sign-off on the
same build, all pass: the four-state reset check, the scan shift
simulation through all 12 chains, the SRAM clock and tree checks at SS and
FF, the floorplan, pin and overflow checks. The release run r42 (`signoff
run signoff/prestatyn_ransac.toml --release` at 664ae05 on the r41 build)
gives SIGNOFF PASS with 31 checks passed, the lock, rebuilt, record, goals
and faults checks included.
`make test` passes: the unit benches, among them the P3P tests of the
programs (the depth-spread property test and the four exact samples among
them), the solver bench's run of the P3P case samples and the top-level
bench of the seven P3P cases, the proofs, and the top-level bench through
the sign-off command (bench, coverage and mutants), on commit c527c72,
whose RTL and tests are those of release 3.4. Continuous integration
(`.ci/run` with an empty HOME) passed on a clean clone of 07c7085 in
4 minutes.

Run r41 (`runs/r41_release34.rst`) is the release build with the layout
changes and its figures against r39 and release 3.3, and run r42 its
release run. Run r39 (`runs/r39_release34.rst`) holds the causes and
changes of the P3P repair and the first layout, and run r40 its release
run. Runs r37 and r38 are the release build and release run of release
3.3, and runs r35 and r36 those of release 3.2.

Open in release 3.4:

- The hold cells and buffers take 3.10% of the cell area, 0.10 points
  over the aim of release 3.1 (see above).
- Near a double root of P3P the refined root can stop between the two
  roots. In the exact-record unit test 2 of 500 samples, whose pose moves
  by more than 10,000 times a relative change of the records, are 3 and
  299 LSB off, where release 3.3 wrote them invalid. Two Newton steps on
  the distance equations leave such samples further off than three did,
  and a third step would take the cycles past the limit.
- P3P rejects 3 of the 3,000 noise-free four-point scenes of the scene
  generator (seeds 10,000 to 12,999). Two have no real root once their
  bearings are rounded to Q2.13, and one (seed 10,237) lies near a double
  root, with a condition figure of 4,659 by the unit test's measure.
- NUM_HYP = 64 misses its cycle limit (166,726 cycles by the model against
  154,000), which matters only for a larger batch.
- The rtl check rests 609 of 37,564 compare points on random cycles, among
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
the clock report. The LEF abstract and the Liberty models of release 3.4
are also committed under `views/3.4/`, and the sign-off configuration's
rebuilt check holds them equal to the rebuilt ones. `views/3.3/`,
`views/3.2/`, `views/3.1/` and `views/3.0/` keep those of releases 3.3,
3.2, 3.1 and 3.0, and `views/2.0/` the LEF abstract of release 2.0, which
those of 3.0 to 3.4 equal byte for byte. The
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
| views/ | committed hand-off LEF abstract and Liberty models of 3.4, 3.3, 3.2, 3.1 and 3.0, and the LEF abstract of 2.0 |
| runs/ | run table and run records |
