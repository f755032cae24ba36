..
   ------------------------------------------------------------------
   r37_release33.rst
   Release build and sign-off of release 3.3
   ------------------------------------------------------------------

=============================================
Run r37: release 3.3 signed off at 1 GHz
=============================================

Run r37 is the release build of release 3.3, the second P3P repair: ``make
signoff SIGNOFF_ARGS=--record`` on commit 0050735 in a worktree beside the
project's checkout, with a build folder that started empty, at the flow's
seven threads. It took 35 minutes. The sign-off command ended with the line
below, and every own check that ``make signoff`` runs passed.

.. code-block:: text

   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  bench        16 of 16 items passed
   PASS  goals        4 of 4 items passed

The record check wrote the figures (commit 60cc0ea), and is judged in the
release run r38. A first build of the same netlist on commit 9f97052 gave
a final DEF, netlist and timing models byte for byte equal to those of r37.
Its views are the committed ``views/3.3``, and its sign-off run failed only
the rebuilt check, which compared them with ``views/3.2``.

.. table:: Own checks of run r37

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   reset four-state    XCHECK PASS, no control output unknown after reset
   scan shift          SCAN PASS, 12 chains of 1,001 to 1,004 flops
   SRAM clocks         PASS at SS and FF, every macro inside the 80 ps window
   clock tree          PASS at SS and FF, skew 38.8 and 25.8 ps
   floorplan           PASS
   pins                266 pins, PASS
   overflow            no gcell edge over its capacity at the end of global routing
   ==================  ============================================================

1 Cause and change
==================

The P3P block wrote a sample invalid although it had a real,
well-conditioned root, where a line of the degenerate conic had a small
first component. The program wrote each line as l1 = w0 l2 + w1 l3 by
dividing by that component. For the four-point scene of seed 12,448 it was
-0.0011, so w0 = 739, and the quadratic's coefficients cancelled from terms
near 739 down to about 0.5 with no correct digit left in FP32. Where the
component is exactly 0 (s0 on the optical axis, s1 and s2 at one depth),
even double precision lost the root.

The program now scales each line to a largest component near 1, spans its
plane by the two cross products with the unit axes that hold that
component, and solves the quadratic for the two directions without a
division. A second cause showed in the model once the first was gone. The
old program met each line with a13 F12 - a12 F13, the member of the conic
pencil at gamma = a12/a13, which nearly vanishes on the line where the
cubic's root lies near that value. The line is now met with the pencil's
gamma term a13 F23 - a23 F13, and the direction is scaled to depths by the
sum of the three distance equations. The block grew from 1,302 to 1,386
slots, the sequence ROM from 3,104 to 3,188 words, and a problem from
116,975 to 119,663 cycles (bench run workload), 1.9% under the limit.

.. table:: P3P in the model, release 3.2 against release 3.3

   ====================================================  ===============  ===============
   Samples                                               3.2              3.3
   ====================================================  ===============  ===============
   seed 12,448's four records, orders valid of 24        22               24
   s0 on the axis, s1 and s2 at one depth, exact,        192              1,000
   within one LSB of 1,000
   scene generator with exact bearings, misses among     16               1
   19,770 with a condition number up to 1,000
   exact axis-rotation samples, valid of 20,000          19,934           19,957
   the same, within one LSB                              19,842           19,878
   scene generator seeds 10,000 to 12,999, rejected      5                4
   ====================================================  ===============  ===============

Of the four rejected scenes, two (11,170 and 11,488) fall under the
collinearity rule, at an angle of 0.25 and 0.41 degrees at s0, and two
(11,935 and 12,293) have no real root once their bearings are rounded to
Q2.13: a least-squares fit in double precision ends at a residual of
1e-5 with a singular Jacobian near the true pose. The one remaining miss
among the well-conditioned samples (seed 24,486, a condition number of
367) has a cubic with three roots within 2% of each other, and FP32 leaves
its root 8e-4 off, which moves the conic's smaller eigenvalue by more than
its size. The case p3p_small_component sends the reported problem through
the top level. It, the programs tests of the reported sample and of 500
samples with a zero line component, and the solver bench's run of the
sample fail with the program of release 3.2.

A probe of the cubic's root in the model compared the block's root with
the nearest real root of its own FP32 cubic. It was at most 1% off on
20,000 scene-generator quadruples, but 37% off on 1 of 5,000 samples with
s0 on the axis. There the cubic's two stationary points nearly meet, its
Newton start lies far beyond the root, and five steps do not bring it in.
That sample still gave the exact pose. The start was not changed in this
release.

2 Before and after
==================

The table compares release 3.3 (r37) with release 3.2 (r35). Slacks,
electrical and power figures are the sign-off command's, the clock figures
those of the hand-off clock report unless the flow's extraction is named,
and power and drop rest on abstract SRAM views (estimates).

.. table:: Release 3.2 against release 3.3

   ===================================  ====================  ====================
   Figure                               3.2 (r35)             3.3 (r37)
   ===================================  ====================  ====================
   cycles per problem                   116,975               119,663
   sequence ROM words                   3,104                 3,188
   synthesized cells                    55,773                56,607
   function cells placed, spares        66,846, 602           67,628, 616
   setup, func, SS                      +34.7 ps              +36.1 ps
   hold, func, FF                       +11.4 ps              +15.6 ps
   hold, shift, FF                      +7.5 ps               +16.4 ps
   insertion delay, SS                  309.8 ps              309.4 ps
   skew, SRAM pins included, SS         41.2 ps               34.9 ps
   skew, SS, flow's extraction          39.5 ps               38.8 ps
   skew, SRAM pins included, FF         25.3 ps               27.1 ps
   worst SRAM window, SS                32.8 ps               27.8 ps
   hold cells and buffers               2.55% (4,190)         2.73% (4,354)
   SLVT share of cells                  4.3%                  4.2%
   power on the workload, TT            112.88 mW             112.89 mW
   logic power, TT                      13.49 mW              13.50 mW
   static drop, VSS and VDD             2.30%, 2.26%          2.30%, 2.26%
   worst slew, worst load               268.0 ps, 11.5 fF     286.6 ps, 12.4 fF
   wire length                          653,869 um            676,785 um
   DRC, LVS, router violations          0, clean, 0           0, clean, 0
   scan chains                          12 of 1,000 to 1,003  12 of 1,001 to 1,004
   ===================================  ====================  ====================

The skew at SS in the hand-off report is 34.9 ps, within the 40 ps aim of
release 3.1 that release 3.2 missed. The ECO stage trimmed five SRAM
clocks and needed no delay buffer. Two clocks, both of correspondence bank
6, stay 6.1 and 6.4 ps early with their buffers already at RVT. The worst
hold in mode ``shift`` is no longer an APB port path. It and the worst in
mode ``func`` are scan paths into the solver at +16.4 and +15.6 ps. The
threshold-voltage recovery moved 7,086 cells to a higher threshold voltage
and left 4.0% SLVT, 8.9% LVT and 87.0% RVT of 70,974 cells (its report
counts the tap cells among them).

3 Worst paths
=============

The five worst setup endpoints at SS in mode ``func`` and hold endpoints at
FF are given below (``make worst-paths`` on the flow's extraction of the
first build, whose layout equals r37's).

.. code-block:: text

   Five worst setup endpoints at SS, func.sdc, slack in ps
       30.1  u_solver.ir[30] -> u_solver.x_c[16]
       30.9  u_solver.ir[23] -> u_solver.x_b[13]
       31.0  u_solver.u_fma.s1_multiplicand[3] -> u_solver.u_fma.s2_product_sum[17]
       31.0  u_score.s0_point[0][3] -> u_score.s1_low[6][23]
       31.1  u_score.s0_point[1][9] -> u_score.s1_high[1][19]
   Five worst hold endpoints at FF, func.sdc, slack in ps
       15.2  u_ctrl.state[3] -> u_solver.u_seq.buffer/SI
       15.5  u_sampler.slot[1][7] -> u_solver.u_fetch.indices[7]/SI
       16.0  u_list_store.pending_addr0[5] -> u_solver.u_fetch.list_re/SI
       16.0  spare_g35_sdfh_0/QN -> u_solver.u_fma.s4_magnitude[7]/SI
       16.2  u_pose_out.load_ready -> u_solver.u_fetch.indices[15]/SI

The worst setup paths lie at the recovery's margin of 30 ps. Sign-off
reads the worst setup at +36.1 ps, from ``u_score.s0_point[1][0]`` into
``u_score.s1_low[4][23]``, and the worst hold in mode ``func`` at +15.6 ps,
from ``scan_in[4]`` into the scan input of ``u_solver.u_hypwr.hyp_wdata[87]``.

The timing session that writes the FF model reads the constraints without
``set_driving_cell`` and prints a worst hold slack of +2.84 ps. Traced in
the same session, its path is that ``scan_in[4]`` path, whose input slew
is 0 ps there against the driving cell's in sign-off. In release 3.2 that
session printed -5.11 ps, and its path was not traced then.

4 Not run
=========

The power breakdown by class and unit was not run again. The logic power
above is the sign-off power less the SRAM share of the sign-off report.
The drop with the SRAM powers scaled to 1 GHz (``make drop-scaled`` on the
first build's layout) gives 2.42% on VSS and 2.37% on VDD at 117.7 mW, as
the integration notes give. The model figures of section 1 come from
scripts run beside the checkout that are not part of the repository. The
unit tests that stand for them are those named above and the exact-record
accuracy test of the programs.
