..
   ------------------------------------------------------------------
   r33_release31.rst
   Release build and sign-off of release 3.1
   ------------------------------------------------------------------

=============================================
Run r33: release 3.1 signed off at 1 GHz
=============================================

Run r33 is the release build of release 3.1: ``make signoff
SIGNOFF_ARGS=--record`` on commit 63bd869 in a worktree of the project,
with a build folder that started empty, at the flow's seven threads. It
took 72 minutes. The sign-off command ended with the line below, and every
own check that ``make signoff`` runs passed.

.. code-block:: text

   SIGNOFF PASS prestatyn_ransac: 29 passed; not applicable: lock, frozen, antenna, levels, record
   PASS  goals        4 of 4 items passed
         power_mw 112.72 (at most 117.2), setup_slack_ns 0.035878 (at least 0.02)

The lock check has nothing to compare outside the project's own checkout,
where the worktree stood, and the record check wrote the figures (commit
cbc514a). Both are judged in the release run r34. The final DEF of r33 is
byte for byte that of the build from which the views of 3.1 were made
(run r32, trial F), and its LEF abstract and Liberty models equal the
committed ones (rebuilt check).

.. table:: Own checks of run r33

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   reset four-state    XCHECK PASS, no control output unknown after reset
   scan shift          SCAN PASS, 12 chains of 1,000 to 1,003 flops
   SRAM clocks         PASS at SS and FF, every macro inside the 80 ps window
   clock tree          PASS at SS and FF, skew 39.1 and 26.3 ps
   floorplan           PASS
   pins                266 pins, PASS
   overflow            no gcell edge over its capacity at the end of global routing
   ==================  ============================================================

1 Power
=======

The power breakdown (``make power-breakdown`` on r33's sign-off folder)
adds up to the signed-off 112.719 mW. The SRAM share is 99.392 mW as in
release 3.0 (estimate), so the logic draws 13.327 mW, 36.4% less than the
20.964 mW of release 3.0 (run r31). The table compares the two by class.

.. table:: Logic power by class at TT, mW

   ==========================================  ===========  ===========
   Class                                       3.0 (r31)    3.1 (r33)
   ==========================================  ===========  ===========
   register clock pins                         10.114       2.954
   clock tree buffers and inverters            5.860        4.749
   inferred clock gates                        0            0.487
   unit gates and clock mux                    0.005        0.005
   register internal, other than clock pins    0.434        1.134
   register output switching                   0.258        0.235
   combinational logic                         4.200        3.639
   leakage of the standard cells               0.093        0.125
   logic power                                 20.964       13.327
   SRAM share (estimate)                       99.392       99.392
   sign-off power_mw                           120.356      112.719
   ==========================================  ===========  ===========

The register clock pins gave most of the saving: 8,564 of 11,948
registers (72%) now stand behind 1,087 inferred gates, and 9,042 bits with
an enable load in under 5% of the cycles. The tree has 1,581 buffers
against 598, since the tree builder puts a buffer behind each gate, and
their SLVT leakage outweighs what the threshold-voltage recovery saved at
TT. The units compare as below.

.. table:: Logic power by unit at TT, mW

   ======================  ===========  ===========
   Unit                    3.0 (r31)    3.1 (r33)
   ======================  ===========  ===========
   u_solver                11.889       6.409
   of which u_fma          2.404        1.750
   clock network           5.882        5.381
   u_corr_store            0.594        0.305
   u_ctrl                  0.513        0.152
   u_hyp_store             0.465        0.244
   u_sampler               0.313        0.012
   u_pose_out              0.309        0.010
   u_score                 0.216        0.192
   u_load                  0.208        0.140
   other units and spares  0.575        0.732
   ======================  ===========  ===========

The largest groups still loaded on every clock are the SRAM interface
registers kept out of inference (the solver's hypothesis write data, 256
bits at 0.27 mW, the hypothesis capture and the correspondence read data,
0.22 mW each).

2 Before and after
==================

The table compares release 3.1 (r33) with release 3.0 (r29). Slacks,
electrical and power figures are the sign-off command's, the clock figures
those of the hand-off clock report, and power and drop rest on abstract SRAM
views (estimates).

.. table:: Release 3.0 against release 3.1

   ===================================  ====================  ====================
   Figure                               3.0 (r29)             3.1 (r33)
   ===================================  ====================  ====================
   power on the workload, TT            120.4 mW              112.7 mW
   logic power, TT                      20.96 mW              13.33 mW
   inferred clock gates, gated flops    none                  1,087, 8,564 (72%)
   setup, func, SS                      +86.4 ps              +35.9 ps
   hold, func, FF                       +14.3 ps              +16.5 ps
   hold, shift, FF                      +13.0 ps              +8.3 ps
   insertion delay, SS                  291.0 ps              317.1 ps
   skew, SRAM pins included, SS         38.1 ps               38.7 ps
   skew, SRAM pins included, FF         35.1 ps               27.8 ps
   worst SRAM window, SS                26.9 ps               28.0 ps
   hold cells and buffers               2.57% (4,171)         2.72% (4,311)
   SLVT, LVT, RVT share of cells        7.4%, 10.9%, 81.8%    4.4%, 5.5%, 90.2%
   synthesized cells                    65,882                54,230
   function cells placed, spares        76,787, 728           65,454, 588
   scan chains                          12 of 1,002 to 1,005  12 of 1,000 to 1,003
   static drop, VSS and VDD             2.30%, 2.26%          2.30%, 2.26%
   wire length                          784,721 um            675,772 um
   DRC, LVS, router violations          0, clean, 0           0, clean, 0
   cycles per problem                   108,623               108,623
   crossing and reset bound             1,100 ps              965 ps
   ===================================  ====================  ====================

The setup slack fell to +35.9 ps because the threshold-voltage recovery of
the ECO stage moved 8,412 data-path cells to a higher threshold voltage,
down to its margin of 30 ps in the flow's timing. The insertion delay rose
by the inferred gate and the buffer behind it on every gated branch. The
shift-mode hold of +8.3 ps is a port path (``apb_pstrb[2]`` into
``u_cdc.command_strb[2]``). The hold cells' share rose from 2.57 to 2.72%, within
the 3% aim. The static drop is that of 3.0 to the hundredth, with its
worst points at the 256x64 macros of banks 2 and 5.

The ECO stage's threshold-voltage recovery gave the shares below. Its
report counts the tap cells among the standard cells, so its shares differ
a little from the tree check's.

.. table:: Threshold-voltage recovery of r33 (ECO report)

   ===============================  ====================  ====================
   Figure                           before                after
   ===============================  ====================  ====================
   SLVT, LVT, RVT of 68,772 cells   8.7%, 15.1%, 76.2%    4.2%, 9.2%, 86.6%
   setup, func, SS (flow's timing)  +76.2 ps              +30.0 ps
   hold, func and shift, FF         +15.3 ps              +15.3 ps
   leakage of standard cells, SS    1.060 mW              0.844 mW
   ===============================  ====================  ====================

8,412 cells moved, and no swap was undone for hold in either mode.

3 Worst paths
=============

The five worst setup endpoints at SS in mode ``func`` and hold endpoints at
FF are given below (``make worst-paths``, on the flow's extraction, which
reads the worst setup 6 ps below sign-off), with the five worst enable
paths of the clock gates (the setup screen on the final layout, with the
tree propagated).

.. code-block:: text

   Five worst setup endpoints at SS, func.sdc, slack in ps
       29.9  u_solver.ir[30] -> u_solver.x_c[14]
       30.0  u_solver.ir[30] -> u_solver.x_c[8]
       30.3  u_score.s0_point[1][2] -> u_score.s1_low[7][23]
       30.8  u_score.s3_slope[2][12] -> u_score.s4_high[2][21]
       30.8  u_solver.ir[20] -> u_solver.x_b[19]
   Five worst clock gate enables at SS, func.sdc, slack in ps
       33.3  u_solver.u_side.s_valid -> clockgate$_721
       34.5  u_solver.u_side.s_valid -> clockgate$_722
       41.4  u_rank.key[15][0] -> clockgate$_228
       44.1  u_rank.key[0][1] -> clockgate$_198
      101.3  pose_ready -> clockgate$_113
   Five worst hold endpoints at FF, func.sdc, slack in ps
       15.4  spare_g21_sdfh_0/QN -> u_solver.u_side.s_kept[1]/SI
       16.8  spare_g12_sdfh_0/QN -> u_solver.u_regfile.file[74][1]/SI
       17.0  u_score.s2_index[3] -> u_rank.update_pos[1]/SI
       17.6  spare_g20_sdfh_0/QN -> u_rank.key[12][7]/SI
       17.7  u_score.s2_index[2] -> u_rank.tally[2]/SI

The script's list for mode ``shift`` at FF gives the same five register
paths and not the port paths, so the worst shift hold is taken from the
sign-off report: ``apb_pstrb[2]`` into ``u_cdc.command_strb[2]``, +8.3 ps,
after the reset inputs into their synchronizers (+24.9 to +36.6 ps). The
worst setup paths end at the solver's operand registers and in the
scoring pipeline's split products, all at the recovery's margin.

4 Layout
========

The routed layout of r33 is shown below (``build/flow/6_final.png``,
scaled).

.. image:: r33_final.png

5 Not run
=========

* The lock and record checks are judged in the release run r34, not in r33.
* The rtl check rests 630 of 37,572 compare points on 20,000 random cycles
  rather than a proof, among them the scoring pipeline's stage registers;
  the equivalence check between the synthesized and the final netlists
  proves every register.
* The kit has no device LVS deck and no antenna rules, so LVS traces the
  metal to the cells' pins, and no antenna check ran.
* Power and drop rest on the kit's abstract, typical-only SRAM views and the
  specification's assumed SRAM powers (estimates). With the SRAM powers
  scaled by 1,000/900 (``make drop-scaled`` on the r33 build, after the
  release run) the block draws 117.5 mW and drops 2.42% on VSS and 2.37%
  on VDD, as release 3.0 did, also an estimate.
