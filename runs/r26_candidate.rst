..
   ------------------------------------------------------------------
   r26_candidate.rst
   Candidate layout, full sign-off run and the hold cells
   ------------------------------------------------------------------

=================================================
Runs r26 to r28: candidate, sign-off, hold cells
=================================================

Run r26 builds the candidate layout of release 3.0 (commit 98130ff: the
bank band and the SRAM clock trim over 4 ps) with ``make final`` at the
flow's seven threads from an empty build folder, builds its views with
``make handoff`` and runs the whole sign-off command on it (``signoff
run signoff/prestatyn_ransac.toml``) before the views were committed.
Run r27 started the release build on the committed views of r26 and was
stopped in its layout, since run r28 replaced the hold repair.

1 Candidate layout
==================

The bank band and the trim did what runs r25 C and D had missed. Global
routing handed no gcell edge on, and the ECO stage trimmed 9 SRAM clocks
on the extracted layout, after which the own tree check read 38.5 ps of
skew at SS. The hand-off clock report gives the figures below.

.. code-block:: text

   insertion_max          290.3 ps at u_pose_out.beat[0][7]$_DFFE_PP_/CLK
   insertion_min          251.8 ps at u_solver.u_fetch.slots[3][58]$_DFFE_PP_/CLK
   skew                   38.5 ps
   function_cells         77059
   hold_buffers           4676, 377.1 um2, 3.44%
   slvt_cells             5552, 7.2%

The LEF abstract that ``make handoff`` wrote is byte for byte that of
release 2.0.

2 Sign-off run
==============

The sign-off command passed 25 checks and failed five. Setup at SS in mode
``func`` was +70.6 ps (``u_score.s3_slope[0][11]`` into
``u_score.s4_high[0][18]``) and hold +5.1 ps at FF in both modes, on
``scan_in[7]`` into a scan-in pin of the hypothesis write data. DRC, LVS,
routing, equivalence, the RTL check, coverage (99.66% of lines) and
mutants (30 of 30 and 20 of 20 caught) passed, and so did the goals
(setup +70.6 ps against the +20 ps aim).

.. table:: Checks that failed in run r26

   ===========  =====================================================  ====================================
   Check        Cause                                                  Fix
   ===========  =====================================================  ====================================
   power, ir    the power workload named the bench run without         the workload names the run with
                ``period_ns=1.0``, so no activity was found            ``period_ns=1.0`` (commit 192dc3b)
   faults       three fault patches of the pose-failed interrupt no    rebased onto the folded RTL
                longer applied to the folded RTL                       (commit 7ae6725)
   rebuilt      the views of 3.0 were not yet committed                views of the release build
   record       the recorded figures are those of release 2.0          renewed by ``--record``
   ===========  =====================================================  ====================================

3 Hold cells
============

Hold buffers took 3.44% of cell area in r26, against the revision's aim of
3% (2.90% in run r25 D). Of the 4,676 buffers, more than 2,500 drive scan-in
pins, 1,286 of them in the solver, where the chains stitched by place run
from flop to flop with no logic between. The flow repaired them with
BUFx2 and BUFx4 cells, since the platform bars the kit's hold cells (HB1 to
HB4) with every fractional-drive cell. Run r28 frees the hold cells for
the hold repairs after the tree, and bars them again before the later
stages (commit a0b0c67), built from an empty folder at seven threads.

.. table:: Hold repair with and without the kit's hold cells

   ============================  ==================  ==================
   Figure                        r26, buffers only   r28, hold cells
   ============================  ==================  ==================
   hold cells and buffers        4,676               4,171
   their area, share of cells    377.1 um2, 3.44%    279.5 um2, 2.57%
   skew at SS                    38.5 ps             39.2 ps
   setup, flow final             +65.9 ps            +80.3 ps
   SLVT share of cells           7.2%                7.4%
   overflow, router DRC          0 edges, 0          0 edges, 0
   ============================  ==================  ==================

Of r28's 4,171 cells, 2,926 are hold cells (2,305 HB1, 325 HB2, 193 HB3
and 103 HB4) and 1,245 buffers, repaired in the stages that bar the hold
cells again.

4 Not run
=========

Run r27 was stopped before its sign-off. Run r28 was taken to the final
layout and its views, not to the sign-off command, which the release
build of its commit runs.
