..
   ------------------------------------------------------------------
   r01_trial_placement.rst
   First placement of the full design at NUM_HYP 64
   ------------------------------------------------------------------

=====================================
r01 First placement, NUM_HYP 64
=====================================

The first full synthesis and placement ran on commit 10b8e9e with the whole
RTL, scan swap and stitch, and the designed floorplan. Synthesis gave 66,206
cells (12,104 registers), against the plan's 50,000. The outline came out at
415.80 x 103.95 um of core for 52% at the synthesized area with every flop
counted at its scan size.

Global placement ended at an overflow of 0.0997 and a worst slack of -40.5 ps
by its own estimate. Sizing and setup repair after placement took the slow
corner to +41.1 ps, and detailed placement ended as below (ideal clocks).

.. code-block:: text

   worst slack max 55.28
   tns max 0.00
   clk period_min = 1055.72 fmax = 947.22

The floorplan check passed: 12 chains of 1,008 to 1,009 flops, 10 channels
blocked, 53.2% used after placement. An earlier run on older RTL ended at
-44.6 ps on one path from the correspondence bank read register through a
12-buffer chain, so placement results spread by about 50 ps from run to run.

The cell count is over the plan's estimate because the solver alone takes
about 37,500 cells with its FMA: a 128-word register file with three read
ports and a 2,843-word sequence ROM, both needed by the compiled programs.
The count sets the choice of NUM_HYP (run r02).
