..
   ------------------------------------------------------------------
   r19_release20.rst
   Release 2.0: the revised layout built and signed off from an empty folder
   ------------------------------------------------------------------

===================================================
Run r19: release 2.0 sign-off of the revised layout
===================================================

Run r19 is ``make signoff SIGNOFF_ARGS=--record`` in the project's checkout
at commit f1366ab, with ``build`` pointing at a new, empty folder. It
synthesizes the RTL, builds the layout with the 8 um strip and the two-row
stacks of run r17 to GDS through its ECO stage, builds the hand-off views,
which equal the committed ones, runs the sign-off command and then the own
checks. It took 75 minutes.

Run r18 was the same command on commit bc88855, whose flow scripts are
those of f1366ab (the commit between them adds documents only). Its
sign-off command passed 29 checks and failed the faults check: the disk
was full, so the command could not copy the project for any of the four
faults (``No space left on device``), and make stopped before the own
checks. Old build folders were removed and the run was repeated from an
empty folder as r19. The final DEF of r18 is byte for byte that of r19.

1 Sign-off
==========

The last lines of the sign-off command:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 596 s
   PASS  drc          3 of 3 items passed, 1984 s
   PASS  ir           2 of 2 items passed, 2789 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 200 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that ``make signoff`` runs then printed the lines below, and
make ended without an error.

.. code-block:: text

   XCHECK PASS
   SCAN PASS 12 chains, 965 to 968 flops
   SRAM clock check (slow): PASS
   clock tree check (slow): PASS
   SRAM clock check (fast): PASS
   clock tree check (fast): PASS
   floorplan check: PASS
   pin check: 266 pins, PASS
   PASS overflow: no gcell edge over its capacity at the end of global routing

2 Before and after
==================

The table compares release 1.2 (runs r10 and r11) with the first sign-off
of release 2.0 (r15) and with this one. The 1.2 figures are those of the
layout integration received, and the 1.1 global route for its overflow.
Clock figures are those of the hand-off clock report.

.. table:: Release 1.2 against release 2.0

   ===============================  =============================  ============================  ============================
   Figure                           1.2 (r10, r11)                 2.0 (r15)                     2.0 (r19)
   ===============================  =============================  ============================  ============================
   setup, func SS                   +34.9 ps                       +91.4 ps                      +95.3 ps
   hold, worst                      +13.8 ps (shift FF)            +12.6 ps (func and shift FF)  +13.6 ps (func and shift FF)
   global-route overflow handed on  205 tracks on 195 edges (1.1)  1 track on 1 edge             none
   wire length                      711,531 um                     724,415 um                    742,372 um
   cells synthesized                62,383                         62,383                        62,383
   cells of the function placed     70,798                         71,562                        72,084
   spare cells                      none                           686 in 49 groups              686 in 49 groups
   cell area                        10,284 um2                     10,454 um2 (spares 87 um2)    10,570 um2 (spares 87 um2)
   hold buffers                     2.56% of cell area             2,652, 215.6 um2, 2.08%       2,699, 221.6 um2, 2.11%
   SLVT share                       4.7%                           6.8%                          6.1%
   insertion, SS / FF               268.8 / 181.1 ps               288.6 / 187.8 ps              272.8 / 179.4 ps
   skew with SRAM pins, SS / FF     31.5 / 33.7 ps                 46.5 / 39.1 ps                28.8 / 27.1 ps
   worst SRAM window, SS / FF       28.4 / 31.3 ps                 25.9 / 27.1 ps                25.4 / 24.1 ps
   static drop (estimate)           1.61%                          2.12%                         2.19%
   power (estimate)                 111.56 mW                      111.93 mW                     112.08 mW
   worst slew, SS                                                  202.5 ps                      241.2 ps
   scan chains                      12, 958 to 961 flops           12, 965 to 968 flops          12, 965 to 968 flops
   DRC, LVS, router violations      0                              0                             0
   LEF abstract                                                    byte for byte that of 1.2     byte for byte that of 1.2
   ===============================  =============================  ============================  ============================

Against r15, the wider strip and the two-row stacks cost 2.5% more wire,
most of it on M6 (+11,101 um) and M7 (+6,217 um), where the nets that
crossed the first bank column and the hypothesis faces now find room.
Setup rose by 3.9 ps, the worst slew by 38.7 ps (still 78.8 ps under the
320 ps limit) and the drop by 0.07 points. The worst drop lies over the
256x64 macros of banks 2 and 5, which keep six-row stacks, as in r15.

3 Global-route overflow
=======================

Global routing hands no gcell edge on to detailed routing. Every region
of the run r12 table (west band and west macros, hypothesis pin field,
solver and registers, sequence ROM and ranking, scoring and load, east
banks) is free of overflow. The route stage names its tightest place at
the south hypothesis macro's pin face, x 51.3 to 53.6 um and y 33.1 to
35.3 um, at 93% of what detailed routing can fill; in r15 it was a corner
of the two faces at the band, at 100%. Run r17 gives the cause of the last
r15 edge and the fixes.

The routed picture of the whole block, the close view of the west end and
the map of the spare groups are below. The close view shows the
inlier-list macros at the west edge, the routing channel in front of their
pins, the hypothesis macros with the band between them, and the 8 um strip
in front of their pin faces. The map shows the spare groups in green on
the density of the final layout's cells; it would show an overflowing edge
in red, and there is none.

.. image:: r19_final.png

.. image:: r19_west.png

.. image:: r19_spares.png

4 Worst setup paths
===================

The five worst setup paths at SS in mode func are given below.

.. code-block:: text

   slack (ps)  startpoint                          endpoint
   +95.3       u_solver.u_fma.s3_sum[1]$_DFF_P_    u_solver.u_fma.s4_leading[0]$_DFF_P_
   +96.2       u_score.s3_u[1]$_DFF_P_             u_score.s4_uz[27]$_DFF_P_
   +102.2      u_score.s3_u[1]$_DFF_P_             u_score.s4_uz[26]$_DFF_P_
   +102.2      u_solver.u_fma.s3_sum[1]$_DFF_P_    u_solver.u_fma.s4_leading[3]$_DFF_P_
   +105.3      u_score.s3_u[1]$_DFF_P_             u_score.s4_uz[23]$_DFF_P_

The worst is the solver's FMA from its sum to its leading-zero count, 0.951
ns of data path through 27 gates whose largest load is 5.1 fF, behind
a launch clock that passes the solver's clock gate; logic depth sets it,
not wire. The others are the scoring pipeline's depth products from stage
3 to stage 4, a family of r15's worst paths too. Every path of the block
passed the 70 ps margin of repair at global routing.

5 Clock tree and SRAM windows
=============================

The own clock checks give the figures below, on the hand-off parasitics
(hand-off clock report) and on those of the flow's own extraction (``make
signoff``'s checks). Both SRAM figures include the inlier-list macros.

.. table:: Clock tree of clk with the SRAM clock pins (r19)

   ==============================  ==================  ==================
   Figure                          SS                  FF
   ==============================  ==================  ==================
   latest sink, hand-off           272.8 ps            179.4 ps
   earliest sink, hand-off         244.0 ps            152.3 ps
   skew, hand-off                  28.8 ps             27.1 ps
   worst SRAM window, hand-off     25.4 ps (bank 0     24.1 ps (list 1)
                                   256x32)
   skew, flow extraction           31.0 ps             27.1 ps
   worst SRAM window, flow         28.7 ps (bank 4     25.3 ps (list 1)
   extraction                      256x64)
   ==============================  ==================  ==================

On the hand-off parasitics, which r15's figures also come from, the skew
meets the revision's aim of 31.5 ps and the worst window that of 28.4 ps.
On the flow's own extraction the worst window, at the 256x64 macro of bank
4, is 28.7 ps, 0.3 ps over the aim. The ECO stage trimmed seven SRAM
clocks in r19 against none in r15. The skew limit of 80 ps and the 80 ps
SRAM window limit hold by far at both corners.

6 Spare cells, chains and pins
==============================

The flow placed 686 spare cells in 49 groups of 14 and spliced the 98
spare flops into the chains, which hold 965 to 968 flops (11,603 in all).
The scan shift simulation shifts every chain through. The LEF abstract of
r19 is byte for byte the committed one, which is that of release 1.2, so
every pin, the pin order, the obstructions and the outline are unchanged.

7 Not run and open
==================

* The release run r20 compares the record and runs every check again on
  this build.
* Power and drop are estimates, because the SRAM views are abstract and
  typical only, and their power is the assumed one. The drop analysis uses
  ideal supplies on the M9 pins.
* The sign-off rtl check rests 512 of 36,270 compare points on 20,000
  random cycles, as its note says, and the equivalence is proved with
  ``scan_en`` and ``test_mode`` at 0. The drc check ran its deck on 93 of
  the die's 462 windows, and 43,431 markers in the 12 rules that stock
  blocks break too were not judged. LVS traced the metal to the cells' pins with the SRAMs as
  black boxes, since the kit has no LVS deck.
* The hold slack of +13.6 ps rests on hold repair at a 20 ps margin in mode
  func and on the ECO stage's buffers for mode shift. The flow does not
  repair hold in mode shift by itself.
