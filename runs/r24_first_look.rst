..
   ------------------------------------------------------------------
   r24_first_look.rst
   First placed run at 1 GHz and the setup screen
   ------------------------------------------------------------------

=============================================
Run r24: first look at 1 GHz
=============================================

Run r24 places the block at the 1.000 ns clock with the function of
release 2.1 folded into the sources and no other change to the RTL or the
flow. It decides which paths are restructured in the RTL before the RTL
freeze of release 3.0. Two views were taken, both with the setup screen of
``checks/setup_screen.tcl`` at SS in mode ``func``.

* The placed layout of r24: ``make place`` on the tree of commit 821c5d2
  at eight threads, then ``make setup-screen`` (placement parasitics,
  ideal clocks, both after the placement stage's setup repair).
* The routed layout of release 2.0 (run r22, commit 5da4d71) timed again
  with the 1.000 ns clock and its own SPEF, with propagated clocks, so the
  figures are those of a layout repaired for 900 MHz. This view shows the
  logic that repair must carry at 1 GHz, where the placed view shows what
  repair reached.

The screen is the specification's aim of +20 ps plus the loss between
repair and extracted sign-off. Release 2.0 allowed 15 ps for that loss,
so the screen stood at +35 ps.

1 Placed layout
===============

Synthesis gave 63,781 cells, 5.1% of them SLVT. After the placement
stage's repair at its 70 ps margin the worst setup slack was +47.2 ps,
and no endpoint of ``clk`` was under the +35 ps screen. The histogram's
lowest bins are given below (24,559 endpoints).

.. code-block:: text

      40 to     60 ps       3
      60 to     80 ps      65
      80 to    100 ps     104
     100 to    120 ps     107
     120 to    140 ps     136

Of the 172 endpoints under +100 ps, 140 are in the scoring pipeline, 12 in
the FMA, 12 from the sequencer's program counter to the solver's
instruction register, 4 in the sampler, 2 in the solver, 1 in the ranking
network and 1 from the core reset synchronizer. Their paths run through
11 to 27 gates over 16 to 42 um of wire, except the sequencer's, whose
ROM read crosses 152 to 200 um.

2 Release 2.0 layout at 1.000 ns
================================

Timed at 1.000 ns, the routed 2.0 layout has a worst setup slack of
-22.8 ps, 23 endpoints under 0 ps and 180 under the +35 ps screen. The
worst are given below.

.. code-block:: text

   slack  unit     depth  wire_um  startpoint -> endpoint
   -22.8  u_fma       27     35.8  u_solver.u_fma.s3_sum[1] -> u_solver.u_fma.s4_leading[0]
   -21.1  u_score     24     40.8  u_score.s3_u[1] -> u_score.s4_uz[27]
   -17.0  u_fma       28     37.1  u_solver.u_fma.s3_sum[1] -> u_solver.u_fma.s4_leading[3]
   -11.0  u_score     21     40.2  u_score.s4_bound[1] -> u_score.res_inlier
    -9.0  u_score     23     35.8  u_score.s0_point[2][2] -> u_score.s1_product[2][18]
    -8.4  u_fma       14     29.8  u_solver.u_fma.s1_multiplicand[22] -> u_solver.u_fma.s2_product_sum[25]
    -0.9  u_score     22     32.7  u_score.s1_product[6][8] -> u_score.s2_sum[2][31]

The 180 endpoints under the screen fall by unit as the table shows. No
endpoint at an SRAM input is among them, so the SRAM clock's lead, which
the propagated clocks include, leaves no path into a macro under the
screen.

.. table:: Endpoints under +35 ps on the 2.0 layout at 1.000 ns

   =====================================  =========  ============  ==============
   Unit, start to end                     Endpoints  Depth, gates  Wire, mean/max
   =====================================  =========  ============  ==============
   scoring pipeline                       145        18 to 30      37 / 59 um
   FMA                                    28         11 to 28      30 / 62 um
   ranking network                        4          17 to 18      36 / 44 um
   sampler                                1          22            17 um
   solver operand into the side unit      1          21            32 um
   sequencer into the instruction reg.    1          17            112 um
   =====================================  =========  ============  ==============

Every path but the sequencer's is set by its logic depth, since 20 to 30
gates carry 30 to 60 um of wire. The sequencer's ROM read (+30.0 ps) is
set by its wire and is left to placement and repair, as are the ranking
network (+5.0 ps at worst, one compare-exchange column behind the
shuffle, which must stay one cycle), the sampler (+22.9 ps) and the
solver's side unit (+29.8 ps).

3 Decision
==========

The FMA and the scoring pipeline are restructured in the RTL, each with
its latency kept.

* FMA: the two's-complement negation leaves stage 4, since stage 3
  registers the sum and its negation side by side, so stage 4 is a select
  and the leading-zero tree. The product tree takes radix-4 digits formed
  in stage 1 and needs five 3:2 levels instead of seven (commit 15e1400).
* Scoring: the rotation products are split at bit 8 of the point, the
  image products become slope products (8u+T, T-8u, 8v+T and T-8v times
  z') with the offset in their high half, so the bound needs no product of
  its own, and stage 5 is four sign tests (commit 378e9f0).

4 Not run
=========

The loss between repair and extracted sign-off was not measured in r24,
which stops at placement. It was measured in the trials of run r25.
