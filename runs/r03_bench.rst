..
   ------------------------------------------------------------------
   r03_bench.rst
   Top-level bench, coverage and mutants on the RTL
   ------------------------------------------------------------------

=====================================
r03 Bench, coverage and mutants
=====================================

The first build of the whole RTL against the top-level bench failed every run.
Two faults were behind it.

The bench drove the design's inputs with nonblocking assignments right after
a clock edge. The simulator let registers sample those values at the same
edge, so a beat offered while ``corr_ready`` changed was taken twice or lost,
and small problems came back with three inliers and ``refine_stopped``. The
bench now drives every input 50 ps after the edge and starts each problem on
an edge. The sequencer also decided "fewer than four records" on the problem
size it captured one edge too late, so a small problem after a large one, or
the first problem after a reset, was judged on the wrong size. It now
captures the size on the edge that leaves idle.

.. table:: Bench before and after

   =====================  ===========  ==========
   Item                   Before       After
   =====================  ===========  ==========
   runs passing           0 of 12      12 of 12
   cycles per problem     144,094      108,623 (NUM_HYP 32)
   =====================  ===========  ==========

Sign-off on commit afc2941 (``--only lock,design,bench``) passed lock, design
and bench, with ``bench_cycles_per_problem=1.0862e+05``. Coverage and mutants
(``--only coverage,mutants``) passed on the same commit:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 548 s
   note: survivor 20 (all): rtl/ransac_clock_mux.sv:23: ... stuck at 1 at pin B1 of u_apb_clock.u_mux
   note: survivor 90 (control): rtl/ransac_rank.sv:242: 'update_pos == HYP_BITS'(p)' inverted
   note: survivor 98 (control): rtl/ransac_rank.sv:242: 'update_pos == HYP_BITS'(p)' stuck at 1
   note: survivor 110 (control): rtl/ransac_inlier.sv:97: 'running || inlier_done || list_we' inverted
   note: survivor 111 (control): rtl/ransac_ctrl.sv:117: u_ctrl.res_ready stuck at 1

The five survivors have no better test yet. Survivor 20 changes the test
clock input of the clock mux, which no functional run selects. Survivors 90
and 98 change which key position takes a count update in the ranking
network. Survivor 110 changes a clock-gate enable, and survivor 111 the
solver's result handshake. They are open items of the bench.
