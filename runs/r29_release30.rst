..
   ------------------------------------------------------------------
   r29_release30.rst
   Release build and sign-off of release 3.0
   ------------------------------------------------------------------

=============================================
Run r29: release 3.0 signed off at 1 GHz
=============================================

Run r29 is the release build of release 3.0: ``make signoff
SIGNOFF_ARGS=--record`` on commit e38c687 in a worktree of the project,
with a build folder that started empty, at the flow's seven threads. It
took 59 minutes. The sign-off command ended with the line below, and every
own check that ``make signoff`` runs passed.

.. code-block:: text

   SIGNOFF PASS prestatyn_ransac: 29 passed; not applicable: lock, frozen, antenna, levels, record

The lock check has nothing to compare outside the project's own
checkout, where the worktree stood, and the record check wrote the figures
(commit c2d5a38). Both are judged in the release run r30. The final DEF
of r29 is byte for byte that of the trial r28, so the figures that the
integration notes take from r28 are those of r29.

.. table:: Own checks of run r29

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   reset four-state    XCHECK PASS, no control output unknown after reset
   scan shift          SCAN PASS, 12 chains of 1,002 to 1,005 flops
   SRAM clocks         PASS at SS and FF, every macro inside the 80 ps window
   clock tree          PASS at SS and FF, skew 39.2 and 30.2 ps
   floorplan           PASS
   pins                266 pins, PASS
   overflow            no gcell edge over its capacity at the end of global routing
   ==================  ============================================================

1 Before and after
==================

The table compares release 3.0 (r29) with release 2.1 (r22, whose 2.0
layout it carries). Slacks and electrical figures are the sign-off
command's, the clock figures those of the hand-off clock report, and power and drop rest on abstract SRAM views (estimates).

.. table:: Release 2.1 against release 3.0

   ===================================  ====================  ====================
   Figure                               2.1, 1.111 ns (r22)   3.0, 1.000 ns (r29)
   ===================================  ====================  ====================
   setup, func, SS                      +95.3 ps              +86.4 ps
   hold, func, FF                       +13.6 ps              +14.3 ps
   hold, shift, FF                      +13.6 ps              +13.0 ps
   insertion delay, SS                  273.1 ps              291.0 ps
   skew, SRAM pins included, SS         28.8 ps               38.1 ps
   worst SRAM window, SS                25.4 ps               26.9 ps
   hold buffers, share of cell area     2.11% (2,699)         2.57% (4,171)
   SLVT share of cells                  6.1%                  7.4%
   synthesized cells                    62,383                65,882
   function cells placed, spares        72,084, 686           76,787, 728
   scan chains                          12 of 965 to 968      12 of 1,002 to 1,005
   static drop, VSS and VDD             2.19%, 2.15%          2.30%, 2.26%
   power on the workload, TT            112.1 mW              120.4 mW
   wire length                          742,372 um            784,721 um
   DRC, LVS, router violations          0, clean, 0           0, clean, 0
   cycles per problem                   108,623               108,623
   ===================================  ====================  ====================

The cells added are the FMA's and the scoring pipeline's new stage
registers and logic (431 flops), the bank band's read multiplexers kept
in place, and the hold repair of both modes. The insertion delay rose with
the larger tree and the hold cells behind it, and the skew by the
registers' spread at the east end, within the revision's 40 ps aim. On
the flow's own extraction the tree check of ``make signoff`` reads 39.2 ps
of skew and a worst window of 30.4 ps.

Shift-mode hold. Run r14 missed hold in mode shift at FF by 10.2 ps on the
crossing's command registers without buffers, and release 2.0 fixed it
with two BUFx2 on each APB input in its ECO stage. Release 3.0 repairs it
in the flow, and its worst is +13.0 ps on the same registers
(``apb_paddr[6]`` into ``u_cdc.command_addr[6]``), with no fixed buffer.

Static drop with the SRAM powers scaled by 1,000/900 (``make drop-scaled``
on r28's identical layout): 125.1 mW, 2.42% on VSS and 2.37% on VDD, an
estimate.

2 Worst paths
=============

The five worst setup endpoints at SS in mode ``func`` and hold endpoints
at FF in each mode are given below (``make worst-paths``, on the flow's
extraction, which reads the worst setup 5.6 ps and the worst shift hold
3.5 ps below sign-off).

.. code-block:: text

   Five worst setup endpoints at SS, func.sdc, slack in ps
       80.8  u_solver.u_fma.s2_product_carry[1] -> u_solver.u_fma.s3_negated[75]
       81.8  u_solver.u_fma.s2_addend_term[1] -> u_solver.u_fma.s3_sum[75]
       84.9  u_solver.u_fma.s2_addend_term[1] -> u_solver.u_fma.s3_sum[73]
       85.4  u_score.s1_low[8][5] -> u_score.s2_low[2][23]
       87.6  u_score.s3_slope[0][11] -> u_score.s4_high[0][18]
   Five worst hold endpoints at FF, func.sdc, slack in ps
       14.0  spare_g37_sdfh_1/QN -> u_rank.key[2][4]/SI
       14.4  scan_in[9] -> u_solver.u_hypwr.hyp_wdata[140]/SI
       15.2  u_list_store.pending0 -> u_solver.u_fetch.b_index[8]/SI
       15.3  scan_in[7] -> u_solver.u_hypwr.hyp_wdata[240]/SI
       15.6  u_load.prob_count[4] -> u_rank.step[1]/SI
   Five worst hold endpoints at FF, shift.sdc, slack in ps
        9.5  apb_paddr[6] -> u_cdc.command_addr[6]/D
       10.3  apb_paddr[2] -> u_cdc.command_addr[2]/D
       10.3  apb_paddr[5] -> u_cdc.command_addr[5]/D
       11.4  apb_paddr[9] -> u_cdc.command_addr[9]/D
       13.4  scan_in[9] -> u_solver.u_hypwr.hyp_wdata[140]/SI

The worst setup paths are now the FMA's stage-3 adders and the scoring
pipeline's split products, each 80 ps or more inside the period. No path
of release 2.0's worst families (the leading-zero count, the image
products) is among them.

3 Layout
========

The routed layout of r29 is shown below (``build/flow/6_final.png``,
scaled).

.. image:: r29_final.png

4 Not run
=========

* The lock and record checks are judged in the release run r30, not in
  r29.
* The rtl check rests 705 of 37,566 compare points on 20,000 random
  cycles rather than a proof, among them the scoring pipeline's result and
  split products; the equivalence check between the synthesized and the final
  netlists proves every register.
* The kit has no device LVS deck and no antenna rules, so LVS compares
  the GDS with the database and the antenna check is not applicable.
* The SRAM views are abstract and typical only, so power, drop and every
  path through an SRAM are estimates.
