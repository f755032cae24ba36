..
   ------------------------------------------------------------------
   r25_trials.rst
   Layout trials at 1 GHz: margin, skew and overflow
   ------------------------------------------------------------------

=============================================
Run r25: layout trials at 1 GHz
=============================================

Run r25 takes the restructured RTL through the whole layout, to see what
the tree, routing and sign-off make of it before the RTL freeze. Each
trial ran ``make final`` in a worktree of its own with an empty build
folder, at six threads for trials A to C and at the flow's seven for D.
The flow's final report and the own clock checks (``make clock-check``)
were read in every trial, the sign-off command's slack and electrical
checks (``--only slack,electrical``) in trial B, and the setup screen
(``checks/setup_screen.tcl``) on the final layouts of B and C.

.. table:: The four trials

   =====  ==========  ==========================================  ======
   Trial  Commit      Change                                       Margin
   =====  ==========  ==========================================  ======
   A      7162f18     FMA restructured, hold repaired in shift     70 ps
   B      7162f18     as A                                         40 ps
   C      378e9f0     FMA and scoring restructured                 40 ps
   D      449aaab     as C, SRAM targets within 35 ps of the       40 ps
                      tree's latest register
   =====  ==========  ==========================================  ======

1 Results
=========

The figures of the final layouts are given below. Setup is the flow's own
figure at SS with its extraction; skew, hold buffers and SLVT come from
the own tree check at SS.

.. table:: Final layouts of the trials

   ==========================  ==========  ==========  ==========  ==========
   Figure                      A           B           C           D
   ==========================  ==========  ==========  ==========  ==========
   setup, flow final           +84.8 ps    +66.5 ps    +47.2 ps    +47.8 ps
   overflow edges to routing   1           0           2           2
   skew, SRAM pins included    47.6 ps     36.1 ps     42.0 ps     41.3 ps
   hold-buffer area            2.93%       2.60%       2.87%       2.90%
   SLVT share of cells         7.8%        7.7%        5.1%        5.1%
   function cells              74,840      73,759      76,771      76,818
   ==========================  ==========  ==========  ==========  ==========

Trial B at sign-off (``signoff run --only slack,electrical``) passed both
checks, with the lines below.

.. code-block:: text

   setup/func/SS   0.074095 ns  u_score.s0_point[2][2] to u_score.s1_product[8][25]
   hold/func/FF    0.014478 ns  u_inlier.list_wdata[0] to u_solver.u_seq.prefetch_remaining[0]/SI
   hold/shift/FF   0.006836 ns  apb_pwdata[19] to u_cdc.command_wdata[19]

2 Findings
==========

Loss between repair and sign-off. Trial B was repaired with a 40 ps margin.
The flow's final report read +66.5 ps and sign-off +74.1 ps, so sign-off
came out 7.6 ps better than the flow and no loss was seen. The setup
margin of the flow was set to 40 ps, the aim of +20 ps and 20 ps for the
loss, in commit 449aaab. A 70 ps margin (trial A) bought 18 ps of setup
for 0.1 point of SLVT and 1,081 cells, and its skew rose to 47.6 ps.

Scoring. With the old scoring pipeline (B) the worst paths on the final
layout were the stage-1 rotation products, at +67.1 ps on the screen, and
121 scoring endpoints lay under +100 ps. With the restructured pipeline (C)
the worst are its stage-4 slope products (``s3_slope`` into ``s4_high``)
at +54.0 ps, and 20 scoring endpoints lie under +70 ps. Both pass the aim,
and C, the RTL that run r24 decided, needs 2.6 points less SLVT. The
pipeline's 311 added flops and about 1,850 cells (section 13 of the
specification) are the cost.

Shift-mode hold. The test-path pass after the tree now times every input
on ``clk``, so the flow repairs mode shift itself. Its worst, +6.8 ps at
FF on an APB write-data input into the crossing, is where run r14 missed
by 10.2 ps without the fixed buffers that release 2.0 added in its ECO
stage.

Skew. In C and D the own tree check measured 42.0 and 41.3 ps against the
revision's aim of 40 ps. The registers spread over about 32 ps, and the
latest of them, in the load unit at the east end (287 ps), was set
against the earliest SRAM clock, a hypothesis macro at 246 ps. Limiting
every SRAM target to 35 ps before the tree's latest register (D) was not
enough, because the global-route stage estimates the tree 33 ps late and
the ECO stage's trim left misses up to 8 ps alone. The trim now takes
misses over 4 ps (commit 98130ff).

Overflow. C and D handed two gcell edges of global-route overflow to the
detailed router, at x 285.6 um just west of bank 4 near the south edge,
each with 7 tracks of use on 6 of capacity on M6. Of the 119 nets with M6
routes over that spot in D, 96 are read data of the banks and their
rebuffered copies, from banks 0, 1, 4 and 5, into the AO22 read
multiplexers that the placer had put at x 274 to 284 um, y 2 to 14 um,
west of bank 4. The multiplexers feed the read pipeline in the band
between the bank rows, and the north banks' data crossed the whole
height of the block to reach them. The gates that first read each bank
macro are now kept in that band by a placement region (commit 53f8e3f).

3 Not run
=========

No trial ran the full sign-off. The sign-off command's slack and electrical
checks ran on trial B alone. Trials A to C ran at six threads, so their
layouts differ from those of the flow's seven threads.
