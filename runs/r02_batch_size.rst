..
   ------------------------------------------------------------------
   r02_batch_size.rst
   Choice of NUM_HYP from throughput and cell count
   ------------------------------------------------------------------

===========================
r02 Batch size, NUM_HYP 32
===========================

The plan sets NUM_HYP by throughput first and by the cell count nearest
50,000 second. The cycle model gave the estimates below, the full RTL was
synthesized at 32 and 64 at the slow corner, and the testbench's sustained
run measured both sizes.

.. table:: Batch size trials

   =======  =========  ===============  ========  ======
   NUM_HYP  Limit      Model estimate   Measured  Cells
   =======  =========  ===============  ========  ======
   32       122,000    108,491          108,623   62,015
   64       154,000    143,942          144,094   66,206
   128      154,000    214,789          not run   not run
   =======  =========  ===============  ========  ======

128 misses the limit by 60,000 cycles, since each hypothesis costs 1,041
cycles and the solver's refinement alone takes 72,017, so it was not
synthesized. 32 and 64 both meet their limits, and 32 is nearer 50,000
cells, so NUM_HYP is 32. The sign-off configuration adds a goal of 122,000
cycles to the specification's 154,000. Both measured figures come from
twelve passing bench runs, the 64 run on commit 0aee887 and the 32 run on the
commit that sets NUM_HYP to 32.

The count stays 12,000 above 50,000 at either size. The solver with its FMA
takes about 37,500 cells (128-word register file with three read ports and a
2,843-word sequence ROM), against the plan's 21,000.
