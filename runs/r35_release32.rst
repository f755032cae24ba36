..
   ------------------------------------------------------------------
   r35_release32.rst
   Release build and sign-off of release 3.2
   ------------------------------------------------------------------

=============================================
Run r35: release 3.2 signed off at 1 GHz
=============================================

Run r35 is the release build of release 3.2, the P3P repair: ``make
signoff SIGNOFF_ARGS=--record`` on commit 3561677 in a worktree beside the
project's checkout, with a build folder that started empty, at the flow's
seven threads. It took 37 minutes. The sign-off command ended with the line
below, and every own check that ``make signoff`` runs passed.

.. code-block:: text

   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  bench        16 of 16 items passed
   PASS  goals        4 of 4 items passed

The record check wrote the figures (commit ba2d0fd), and is judged in the
release run r36. An earlier build of the same netlist, on commit de4e85e
with the case files of release 3.1, gave a final DEF byte for byte equal to
that of r35. Its views are the committed ``views/3.2``, and its sign-off run
failed only where the old case files met the new poses (bench, coverage,
mutants, gatesim, faults) and where the views of 3.1 differed (rebuilt).

.. table:: Own checks of run r35

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   reset four-state    XCHECK PASS, no control output unknown after reset
   scan shift          SCAN PASS, 12 chains of 1,000 to 1,003 flops
   SRAM clocks         PASS at SS and FF, every macro inside the 80 ps window
   clock tree          PASS at SS and FF, skew 39.5 and 28.9 ps
   floorplan           PASS
   pins                266 pins, PASS
   overflow            no gcell edge over its capacity at the end of global routing
   ==================  ============================================================

1 Cause and change
==================

On exact records the P3P block could send a hypothesis 1e-2 rad and tens
of map units off the true pose, keep a root with a sample point at the
camera centre, and write a sample without a real root as valid. The depths
of a root came straight from the cubic's root and the degenerate conic's
eigenvectors, which carry the FP32 rounding of the cubic's coefficients and
a cancellation in the conic. Only the fourth point's depth was gated, and
the floor under the ratio of the conic's eigenvalues let a conic without a
real line pair yield candidates that met one distance equation of three.

The program now gates the depths of all four sample points on every
candidate, refines the chosen root by three Newton steps on the distance
equations, and keeps it only if its depths stay above 1 map unit and its
residuals lie within 2^-13 sqrt(a_ij) (z_i + z_j) (specification section
3.9). The tolerance sits between the largest residual of a real root, 3.0e-7
of that scale, and the smallest of a sample without one, 2.6e-2, over 1,500
random quadruples in the model. The block grew from 1,041 to 1,302 slots,
the sequence ROM from 2,843 to 3,104 words, and a problem from 108,623 to
116,975 cycles (bench run workload), 4.1% under the limit. The cases
p3p_imprecise, p3p_centre and p3p_no_root send the three reported problems
through the top level, and the programs tests, the solver bench and the
top-level bench of these cases fail with the program of release 3.1.

2 Before and after
==================

The table compares release 3.2 (r35) with release 3.1 (r33). Slacks,
electrical and power figures are the sign-off command's, the clock figures
those of the hand-off clock report unless the flow's extraction is named,
and power and drop rest on abstract SRAM views (estimates).

.. table:: Release 3.1 against release 3.2

   ===================================  ====================  ====================
   Figure                               3.1 (r33)             3.2 (r35)
   ===================================  ====================  ====================
   cycles per problem                   108,623               116,975
   sequence ROM words                   2,843                 3,104
   synthesized cells                    54,230                55,773
   function cells placed, spares        65,454, 588           66,846, 602
   setup, func, SS                      +35.9 ps              +34.7 ps
   hold, func, FF                       +16.5 ps              +11.4 ps
   hold, shift, FF                      +8.3 ps               +7.5 ps
   insertion delay, SS                  317.1 ps              309.8 ps
   skew, SRAM pins included, SS         38.7 ps               41.2 ps
   skew, SS, flow's extraction          39.1 ps               39.5 ps
   skew, SRAM pins included, FF         27.8 ps               25.3 ps
   worst SRAM window, SS                28.0 ps               32.8 ps
   hold cells and buffers               2.72% (4,311)         2.55% (4,190)
   SLVT share of cells                  4.4%                  4.3%
   power on the workload, TT            112.72 mW             112.88 mW
   logic power, TT                      13.33 mW              13.49 mW
   static drop, VSS and VDD             2.30%, 2.26%          2.30%, 2.26%
   worst slew, worst load               294.4 ps, 12.8 fF     268.0 ps, 11.5 fF
   wire length                          675,772 um            653,869 um
   DRC, LVS, router violations          0, clean, 0           0, clean, 0
   scan chains                          12 of 1,000 to 1,003  12 of 1,000 to 1,003
   ===================================  ====================  ====================

The skew at SS in the hand-off report is 41.2 ps, 1.2 ps over the 40 ps
aim of release 3.1, while the flow's extraction reads 39.5 ps. The earliest
pin is the clock of correspondence bank 3's point macro at 268.6 ps. In
the flow's extraction its routed clock lands 5 ps before its 274.7 ps
target with both of its buffers already at RVT. The trim has no slower flavour left, and the delay
buffer of the ECO stage, which adds 16 to 37 ps, serves misses beyond 8 ps.
The latest register is ``u_load.buffer_count[0][4]`` at 309.8 ps. The limit
of the specification is 80 ps. The worst shift-mode hold is again an APB
port path, ``apb_paddr[3]`` into ``u_cdc.command_addr[3]``, at +7.5 ps.

The threshold-voltage recovery of the ECO stage moved 11,881 cells to a
higher threshold voltage and left 4.1% SLVT, 8.3% LVT and 87.6% RVT of
70,178 cells (its report counts the tap cells among them).

3 Worst paths
=============

The five worst setup endpoints at SS in mode ``func`` and hold endpoints at
FF are given below (``make worst-paths`` on the flow's extraction).

.. code-block:: text

   Five worst setup endpoints at SS, func.sdc, slack in ps
       30.4  u_score.s3_camera[2][14] -> u_score.s4_low[0][12]
       30.5  u_score.s3_slope[3][3] -> u_score.s4_low[3][17]
       30.5  u_score.s0_point[0][4] -> u_score.s1_low[6][19]
       30.9  u_score.s0_point[0][4] -> u_score.s1_low[6][23]
       31.1  u_score.rot[1][7] -> u_score.s1_high[1][22]
   Five worst hold endpoints at FF, func.sdc, slack in ps
        8.5  scan_in[8] -> u_solver.u_hypwr.hyp_wdata[69]/SI
       16.8  u_solver.dst_pipe[4][2] -> u_solver.dst_pipe[5][2]
       17.1  u_inlier.list_wdata[25] -> u_solver.ir[23]/SI
       17.2  u_csr.cfg_thresh[11] -> u_solver.u_seq.pend_hyp[0][2]/SI
       17.4  u_solver.u_fma.s2_subtract -> u_solver.u_fma.s2_addend_term[52]/SI

The worst setup paths lie in the scoring pipeline at the recovery's margin
of 30 ps. Sign-off reads the worst setup at +34.7 ps, from
``u_score.thresh[4]`` into ``u_score.s3_slope[0][18]``, and the worst hold
in mode ``func`` at +11.4 ps on the ``scan_in[8]`` path above.

4 Not run
=========

The power breakdown by class and unit was not run again. The logic power
above is the sign-off power less the SRAM share of the sign-off report.
The drop with the SRAM powers scaled to 1 GHz (``make drop-scaled`` on the
same layout) gives 2.42% on VSS and 2.37% on VDD at 117.7 mW, as the
integration notes give.

The timing session that writes the FF model reads the constraints without
``set_driving_cell`` and prints a worst hold slack of -5.11 ps, where
sign-off, which times the inputs through their driving cell, reads
+7.5 ps. That session's figure of r33 was not kept, and its path was not
traced.
