..
   ------------------------------------------------------------------
   r32_trials.rst
   Layout trials of release 3.1
   ------------------------------------------------------------------

=============================================
Run r32: layout trials of release 3.1
=============================================

Run r32 took the clock gating of specification section 14 through the
layout in six trials, from synthesis to the final report, and judged each
by the flow's own timing, the overflow check and the own clock checks at SS
and FF. Trials A to E ran in worktrees of the project at six or seven
threads, each in a build folder of its own, and took 8 to 11 minutes from
synthesis to the final report. Trial F is the build at seven threads from
which the views of release 3.1 were made. Trial A alone was given a
sign-off power run (``signoff run ... --only power``, 22 minutes).

1 Trials
========

Each trial changed one thing against the one before, as the table gives.

.. table:: Trials of release 3.1

   =====  ========  ==================================================================
   Trial  Commit    Change
   =====  ========  ==================================================================
   A      8137ec6   the 3.0 RTL with inferred gates, 8 bits at least, the SRAM
                    interface registers kept out
   B      4bfc40d   the enables for power in the FMA and the solver's operands
   C      --        trial B with the ECO stage's threshold-voltage recovery, and an
                    SRAM whose routed clock the trim left early hung on a later tree net
   D      --        trial B with a delay buffer on such an SRAM's clock wire in place
                    of the later net, beyond a miss of 4 ps
   E      fad3a7b   the delay buffer beyond a miss of 8 ps only
   F      dfc3995   trial E at seven threads with the crossing's registers kept out
   =====  ========  ==================================================================

Trials C and D ran on B's routed database and redid only the ECO and final
stages. The results are given below, with the clock figures of the own
tree and SRAM checks on the flow's extraction.

.. table:: Results of the trials

   =============================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                         A           B           C           D           E           F
   =============================  ==========  ==========  ==========  ==========  ==========  ==========
   inferred gates, bits           982, 7,722  1,099,      as B        as B        1,099,      1,087,
                                              8,646                               8,646       8,564
   synthesized cells              53,841      53,992      as B        as B        as B        54,250
   setup, flow's final, SS        +63.8 ps    +61.9 ps    +30.1 ps    +30.1 ps    +30.1 ps    +30.0 ps
   overflow handed on             0           0           0           0           0           0
   skew at SS                     46.6 ps     46.0 ps     44.2 ps     --          34.2 ps     39.1 ps
   skew at FF                     29.1 ps     36.3 ps     38.6 ps     --          32.2 ps     26.3 ps
   worst SRAM window at SS        36.9 ps     42.4 ps     29.6 ps     42.3 ps     30.6 ps     32.8 ps
   hold cells and buffers         2.94%       2.91%       2.91%       --          2.91%       2.72%
   SLVT share of cells            8.5%        6.8%        4.2%        --          4.2%        4.4%
   =============================  ==========  ==========  ==========  ==========  ==========  ==========

2 Power
=======

Trial A's sign-off power check gave 112.42 mW on the sustained workload at
TT, against 120.356 mW for release 3.0 (run r31). With the SRAM share of
99.392 mW unchanged, the logic draws 13.03 mW against 20.964 mW, 38% less,
from inferred gates alone and before any threshold-voltage recovery. The
power target of the release was therefore in reach from the first trial,
and the later trials were judged on the clock aims of section 13.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1323 s
   figures: power_mw=112.42

3 Clock gate enables at placement
=================================

The first placed run with inferred gates, trial A, was screened with the
gate's clock lead over its registers taken off every enable path (135 ps,
the largest lead measured after trial A's tree, specification section
14.4), on placement parasitics with ideal clocks. No enable path is under
the 35 ps screen. The worst are the pose output's gates, whose enables
come from ``pose_ready``, an input port with 500 ps of input delay.

.. code-block:: text

   Clock gate enables: 986 gates, lead taken off 135 ps, 0 under 35 ps
      slack depth  startpoint -> gate
       60.3     7  pose_ready -> clockgate$_122
       60.3     7  pose_ready -> clockgate$_105
       60.3     7  pose_ready -> clockgate$_114
   setup screen: 10 of 26328 endpoints under 35 ps

The ten data endpoints under the screen were products of the scoring
pipeline's first and fourth stages, +27.0 ps at worst, where release 3.0's
first placed run (r24) had none under it. The repair after the tree closed
them. On the final layout of r33, with the tree propagated, the worst
enable path keeps +33.3 ps.

4 SRAM clocks after routing
===========================

In trials A and B the skew at SS missed the 40 ps aim by 6 to 7 ps and one
SRAM window in B missed its 35 ps aim by 7.4 ps. The cause was the same in
both. The route stage's aim put every SRAM clock within 4 ps of its target
on the global routes, but after detailed routing one to three macros came
out 12 to 18 ps earlier than the others, relative to their targets, and the
ECO stage's trim had no slower flavour left for them (both buffers RVT). In
A the macro was bank 7's 256x32 (11.8 ps early), in B bank 2's and bank
6's 256x32 and bank 3's 256x64 (15 to 17.6 ps early).

Trial C hung such a macro on a later tree net in the ECO stage, with the
route stage's picking model and its error on the present net. Every macro
then lay within 7 ps of its target, but the old and new tree nets were
routed again, which moved the latest register from 315.1 to 321.8 ps and
left the skew at 44.2 ps. Trial D put a BUFx2 beside the near buffer on
the long wire instead, so only the buffer's two nets were routed again.
Its delay, 16 to 37 ps, brought the three far misses to within 2 ps but
overshot misses of 4 to 6 ps (bank 4's 256x32 ended 32.8 ps late, with 1.2
ps of hold into the macro). Trial E adds the buffer only beyond a miss of
8 ps, and every figure of section 13 was met.

.. code-block:: text

   delay u_corr_store.g_bank[2].u_bearing.u_macro: -17.6 ps from target
   delay u_corr_store.g_bank[3].u_point.u_macro: -15.1 ps from target
   delay u_corr_store.g_bank[6].u_point.u_macro: -15.2 ps from target
   3 SRAM clocks delayed by a buffer, 6 nets routed again

5 Overflow in the west band
===========================

The first build at seven threads (commit fad3a7b) handed one gcell edge on,
at x 50.2 um and y 53.0 um (capacity 15, usage 16), in the band between the
hypothesis macros, the tightest place of the die since run r17. The global
routes through that gcell included the clock net of an inferred gate of the
crossing's ``req_wdata`` registers, which stand in that band. The
crossing's registers draw 0.13 mW (run r31), so they were kept out of
inference, and trial F hands no edge on, with its tightest place at 93% of
what detailed routing can fill.

6 Threshold-voltage recovery
============================

The ECO stage's recovery moved 6,744 data-path cells of trial E and 8,412
of trial F to a higher threshold voltage in place. The flow's setup at SS
fell from +61.9 to +30.1 ps in E, at the 30 ps margin, and hold at FF was
unchanged (+17.1 ps in E). The standard cells' leakage at SS fell from
0.95 to 0.83 mW in E. At TT, where power is signed off, leakage is 0.4% of
the logic power (run r31), so the recovery adds little there.

7 Checks and what was not run
=============================

The equivalence check of trial A passed (rtl job 72 s, with the clock-gating
hints). The scan check self-test refused trial A's netlist with one inferred
gate's test enable tied low (chain 11 did not shift) and passed the netlist
itself. The full sign-off ran only on the release build (run r33).
Trial D's own clock checks were not run, and it was not timed further
once its late macro was seen.
