..
   ------------------------------------------------------------------
   r39_release34.rst
   Release build and sign-off of release 3.4
   ------------------------------------------------------------------

=============================================
Run r39: release 3.4 signed off at 1 GHz
=============================================

Run r39 was the first release build of release 3.4, the third P3P repair,
and run r41 replaced its layout to close the overflow below. It is ``make
signoff SIGNOFF_ARGS=--record`` on commit 9da994a in a worktree beside the
project's checkout, with a build folder that started empty, at the flow's
seven threads. It took 46 minutes, with a second sign-off run and the
integration measurements sharing the machine. The sign-off command ended
with the line below. Every own check that ``make signoff`` runs passed
except the overflow check, which failed last and ended the make run.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna, levels, record
   FAIL overflow: 23 tracks on 16 gcell edges handed to detailed routing

The record check wrote the figures (commit babef39), and is judged in the
release run r40. A first build of the same netlist on commit fdcb761 gave a
final DEF, netlist and SS timing model byte for byte equal to those of r39.
Its views are the committed ``views/3.4``. Its sign-off run was stopped
after the slack, electrical and bench checks had passed, to give r39 the
machine, and the integration notes were measured on its layout.

.. table:: Own checks of run r39

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   reset four-state    XCHECK PASS, no control output unknown after reset
   scan shift          SCAN PASS, 12 chains of 1,001 to 1,004 flops
   SRAM clocks         PASS at SS and FF, every macro inside the 80 ps window
   clock tree          PASS at SS and FF, skew 44.3 and 31.5 ps
   floorplan           PASS
   pins                266 pins, PASS
   overflow            FAIL, 23 tracks over capacity on 16 gcell edges
   ==================  ============================================================

1 Cause and change
==================

The P3P block lost the root of samples whose pose is well determined by
their records, where the depths of s0 to s3 spread widely. It then wrote
the sample invalid or sent the other real root of s0 to s2, thousands of LSB
off s3. The model gives the same bits as the RTL, and it showed five
causes, each mended in the ``p3p`` program.

- Where the side between s1 and s2 is short against the other two, the
  cubic of the degenerate conic nears a triple root at gamma = 1. The
  rounding of its FP32 coefficients then moved the root by up to 1e-3, and
  the lines of the conic by several percent. The solver now takes s0 to s2
  in the cyclic order that places the longest side opposite the first point.
  The collinearity test follows the order, so it measures the triangle's
  largest angle.
- The start of the cubic's Newton iteration could lie more than ten times
  as far from the root as the root from its stationary point, and five
  steps did not bring it in. The start is now bounded by the cubic's growth
  from the stationary point or the inflection as well, through ``|h|^(3/8)``
  or ``|h|^(5/16)``, and six steps use the reciprocal seed alone, which
  shortens each step from 24 to 17 slots.
- For a large gamma the conic's gamma term G is nearly degenerate itself,
  and meeting a line with G cancelled to rounding. The lines are now met
  with the pencil member G - gamma D0, which is as large as the larger of
  G and gamma D0.
- A candidate whose smallest depth carried its rounding below 1 map unit
  was dropped before any Newton step. Candidates are now screened against
  -2^-8 of their depth sum, and the refined root must still clear 1 map
  unit.
- Where s3 lies close to the camera, the image error of a nearly exact
  candidate grew without bound and the other root won. The candidate's
  error on s3 is now the offset of s3's camera point from its bearing line
  over the depth sum.

Of three real roots of the cubic, the left one is kept unless the left
stationary point lies more than 16 times as far from zero, since a very
large gamma leaves too little of D0 in the FP32 conic. Two Newton steps
instead of three refine the chosen root, which pays for the rest: the
block grew from 1,386 to 1,397 slots and the sequence ROM from 3,188 to
3,199 words.

.. table:: P3P against release 3.3

   ====================================================  ===============  ===============
   Samples                                               3.3              3.4
   ====================================================  ===============  ===============
   programs unit test, 2,000 exact samples with depths   95, 5            0, 0
   2 to 8,192: of the 1,309 well determined, invalid
   and on another root
   exact-record unit test, 500 samples with depths       496, 494         500, 498
   2,048 to 8,192: valid, within one LSB
   the three samples of the top-level cases              lost             exact
   scene generator seeds 10,000 to 12,999, rejected      4                3
   scene generator with exact bearings, misses among     1                0
   19,770 with a condition number up to 1,000
   ====================================================  ===============  ===============

The condition figure of the programs unit test is the largest change of
the pose per relative change of one record field, summed over the fields.
Scripts beside the checkout, with a looser filter (the largest change for
a single field below 1,000), gave the same result on more samples: none
invalid or on another root among 41,285 with depths from 2 to 8,192, and
none among 19,783 with depths from 256 to 8,192 and 19,880 with depths from
2,048 to 8,192, where the program of release 3.3 wrote 209 and 10 invalid
and sent 9 and 2 on another root. The two samples of the exact-record test
that miss the bound lie near a double root of P3P, where the pose moves by
more than 10,000 times a relative change of the records, and are 3 and 299
LSB off. Release 3.3 wrote them invalid. Of the three rejected scenes, two
(11,935 and 12,293) have no real root once their bearings are rounded, and
one (10,237) lies near a double root, with a condition figure of 4,659 by
the unit test's measure. The two scenes that release 3.3 rejected under its
collinearity rule at s0 (11,170 and 11,488) are now solved.

2 Layout
========

The first build of the repaired program (commit 16a1fab, before the choice
among three real roots), with the flow of release 3.3, missed
hold in mode ``shift`` at FF by 0.9 ps from ``apb_paddr[8]`` into the
crossing's command register, whose clock comes through the test clock mux
46 ps after the ports' reference. The APB address paths had left the
test-path hold pass at 20 ps or more and came out at -0.9 to +6.2 ps. The
pass now repairs the APB inputs against 10 ps more. A margin of 30 ps for
the whole pass, tried first, made two ``pose_data`` port buffers hold cells
whose slew missed at SS (335 and 327 ps against 320 ps).

Global routing handed 23 tracks over capacity on 16 gcell edges to
detailed routing, at x 50.2 to 53.6 um and y 50.7 to 58.1 um, where the
band between the hypothesis macros meets the solver and the hold cells of
the test paths crowd in front of the hypothesis pins. Detailed routing
routed them with no violation, but the own overflow check fails. A trial of
the route stage with the flow of release 3.3 on the same netlist left 20
edges over at the same place, so the overflow comes with the new
placement and not with the APB inputs' extra margin. Three trials that gave
the extra 10 or 5 ps to the address inputs only, or used only the larger
hold cells in that pass, left 18, 11 and 22 edges over. The first build of
the earlier netlist at 16a1fab had one edge over, above the north row of
correspondence macros. The overflow is open.

The table compares release 3.4 (r39) with release 3.3 (r37). Slacks,
electrical and power figures are the sign-off command's, the clock figures
those of the hand-off clock report unless the flow's extraction is named,
and power and drop rest on abstract SRAM views (estimates).

.. table:: Release 3.3 against release 3.4

   ===================================  ====================  ====================
   Figure                               3.3 (r37)             3.4 (r39)
   ===================================  ====================  ====================
   cycles per problem                   119,663               120,015
   sequence ROM words                   3,188                 3,199
   synthesized cells                    56,607                57,728
   function cells placed, spares        67,628, 616           68,874, 616
   setup, func, SS                      +36.1 ps              +36.2 ps
   hold, func, FF                       +15.6 ps              +16.8 ps
   hold, shift, FF                      +16.4 ps              +16.8 ps
   insertion delay, SS                  309.4 ps              330.7 ps
   skew, SRAM pins included, SS         34.9 ps               46.5 ps
   skew, SS, flow's extraction          38.8 ps               44.3 ps
   skew, SRAM pins included, FF         27.1 ps               32.7 ps
   worst SRAM window, SS                27.8 ps               26.9 ps
   hold cells and buffers               2.73% (4,354)         2.77% (4,467)
   SLVT share of cells                  4.2%                  3.9%
   power on the workload, TT            112.89 mW             112.93 mW
   logic power, TT                      13.50 mW              13.54 mW
   static drop, VSS and VDD             2.30%, 2.26%          2.30%, 2.26%
   worst slew, worst load               286.6 ps, 12.4 fF     313.5 ps, 13.6 fF
   wire length                          676,785 um            673,535 um
   DRC, LVS, router violations          0, clean, 0           0, clean, 0
   gcell edges over, global route       0                     16
   scan chains                          12 of 1,001 to 1,004  12 of 1,001 to 1,004
   ===================================  ====================  ====================

The skew at SS misses the 40 ps aim of release 3.1 by 6.5 ps, within the
specification's 80 ps. The latest sink is ``u_corr_store.a_record[83]``
at 330.7 ps, and the routed tree already put the latest register at
327.8 ps before the ECO stage (r37: 304.0 ps). The earliest is a
register of the solver's register file at 284.2 ps. The ECO stage trimmed
ten SRAM clocks and delayed three by a buffer (bank 2's two macros and
bank 6's point macro, 9.2 to 15.3 ps early). The threshold-voltage
recovery moved 6,965 cells to a higher threshold voltage. The worst slew,
313.5 ps at ``output1492/Y`` in mode ``shift`` at SS, is a ``pose_data``
port buffer 6.5 ps under the limit. The rtl check rests 604 of 37,569
compare points on random cycles (475 of 37,568 in r37).

3 Worst paths
=============

The worst setup at SS in mode ``func`` is +36.2 ps, from
``u_score.rot[2][3]`` into ``u_score.s1_low[2][23]``. The worst hold at FF
is +16.8 ps in both modes, from ``u_score.res_index[9]`` into
``u_rank.hyp_valid[20]``. The APB address paths, the first build's only
miss, no longer lead the hold report in mode ``shift``.

4 Not run
=========

The power breakdown by class and unit was not run again. The logic power
above is the sign-off power less the SRAM share of the sign-off report.
The model figures of section 1 beyond the unit tests come from scripts run
beside the checkout that are not part of the repository. The unit tests
that stand for them are the programs tests of the depth spread, the exact
records and the three samples, and the three top-level cases.
