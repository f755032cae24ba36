..
   ------------------------------------------------------------------
   r15_release20.rst
   Release 2.0: revision B built and signed off from an empty folder
   ------------------------------------------------------------------

==========================================
Run r15: release 2.0, revision B sign-off
==========================================

Run r15 is ``make signoff SIGNOFF_ARGS=--record`` in a clone whose build
folder started empty. It started on commit db4a748, which adds the ECO
stage's APB input buffers after run r14. While the layout was built, and
before the sign-off command started, the clone was brought to b2e838f,
which only removes an own list of open items and commits the hand-off
timing models of the same layout, built beforehand from db4a748 in the
project's checkout. The final DEF of r15 is byte for byte that of that
build. The run synthesizes the folded RTL, builds revision B to GDS with
its ECO stage, builds the hand-off views, which equal the committed ones,
runs the sign-off command and then the own checks. The clone lay outside
the project's usual place, so the lock check had nothing to compare; the
release run r16 compares it.

1 Sign-off
==========

The last lines of the sign-off command:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 566 s
   PASS  ir           2 of 2 items passed, 1847 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 180 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prestatyn_ransac: 29 passed; not applicable: lock, frozen, antenna, levels, record

The own checks that ``make signoff`` runs then printed the lines below. All
pass but the overflow check, which fails on the one edge of section 3, so
make ended with an error after every check had run.

.. code-block:: text

   XCHECK PASS
   SCAN PASS 12 chains, 965 to 968 flops
   SRAM clock check (slow): PASS
   clock tree check (slow): PASS
   SRAM clock check (fast): PASS
   clock tree check (fast): PASS
   floorplan check: PASS
   pin check: 266 pins, PASS
   FAIL overflow: 1 tracks on 1 gcell edges handed to detailed routing

2 Before and after
==================

The table compares release 1.2 (runs r10 and r11) with release 2.0 (r15). The 1.2
figures are those of the layout integration received, and the 1.1 global
route for its overflow.

.. table:: Release 1.2 against release 2.0

   ===============================  =============================  ============================
   Figure                           1.2 (r10, r11)                 2.0 (r15)
   ===============================  =============================  ============================
   setup, func SS                   +34.9 ps                       +91.4 ps
   hold, worst                      +13.8 ps (shift FF)            +12.6 ps (func and shift FF)
   global-route overflow handed on  205 tracks on 195 edges (1.1)  1 track on 1 edge
   wire length                      711,531 um                     724,415 um
   cells synthesized                62,383                         62,383
   cells of the function placed     70,798                         71,562
   spare cells                      none                           686 in 49 groups
   cell area                        10,284 um2                     10,454 um2 (spares 87 um2)
   hold buffers                     2.56% of cell area             2,652, 215.6 um2, 2.08%
   SLVT share                       4.7%                           6.8%
   insertion, SS / FF               268.8 / 181.1 ps               288.6 / 187.8 ps
   skew with SRAM pins, SS / FF     31.5 / 33.7 ps                 46.5 / 39.1 ps
   worst SRAM window, SS / FF       28.4 / 31.3 ps                 25.9 / 27.1 ps
   static drop (estimate)           1.61%                          2.12%
   power (estimate)                 111.56 mW                      111.93 mW
   scan chains                      12, 958 to 961 flops           12, 965 to 968 flops
   DRC, LVS, router violations      0                              0
   LEF abstract                                                    byte for byte that of 1.2
   ===============================  =============================  ============================

The setup slack at SS rose from +34.9 to +91.4 ps because setup repair
ran with a 70 ps margin. Repair reached +71.8 ps on global-route
parasitics, and the extracted layout reads +91.4 ps, so the loss from
repair to sign-off that the margin allows for is a gain of 19.6 ps here.
The SLVT share rose with the margin from 4.7% to 6.8%, far under the 35%
limit. The cell area counts the spares, 87 um2, and the 96 buffers of the
ECO stage on the APB inputs (run r14). The skew aim of 31.5 ps is missed: see section 5.

3 Global-route overflow
=======================

Global routing handed one gcell edge on to the detailed router, against
195 edges (205 tracks) in release 1.1 and 89 for the 1.1 floorplan on the
folded RTL (run r12). The edge lies at x 288.4 to 289.0 um, y 6.3 to
6.8 um: over the west end of correspondence bank 4 in the south row, at
the crossing of an M5 strap and the lowest M8 strap, whose via stack stands
there. The edge has a capacity of one track, and two nets cross it. The
detailed router routed it without a violation. Every region of the r12 table is free of overflow, the pin
fields of the hypothesis macros and the sequence ROM included. The picture
shows the spare groups in green and the overflowing edge in red on the
placed cell density.

.. image:: r15_spares.png

The close view of the west end shows the inlier-list macros at the west
edge, the routing channel in front of their pins, the hypothesis macros and
the band between them, and the strip in front of the hypothesis pin faces.

.. image:: r15_west.png

4 Worst setup paths
===================

The five worst setup paths at SS in mode func are given below.

.. code-block:: text

   slack (ps)  startpoint                          endpoint
   +91.4       u_score.s0_point[1][3]$_DFFE_PP_    u_score.s1_product[7][23]$_DFF_P_
   +92.3       u_score.s3_v[1]$_DFF_P_             u_score.s4_vz[31]$_DFF_P_
   +92.7       u_score.s0_point[1][1]$_DFFE_PP_    u_score.s1_product[7][31]$_DFF_P_
   +92.8       u_score.s0_point[1][1]$_DFFE_PP_    u_score.s1_product[7][30]$_DFF_P_
   +93.2       u_score.s0_point[0][3]$_DFFE_PP_    u_score.s1_product[3][25]$_DFF_P_

All five are multiplications of the scoring pipeline that take one stage
each: the rotation's point-by-matrix products from stage 0 to stage 1 and
the depth products from stage 3 to stage 4, the same two families as the
worst paths of releases 1.0 and 1.1. The worst has 0.946 ns of data path
behind a launch clock that passes the scoring pipeline's clock gate, so
logic depth, not wire or skew, sets it. Every path of the block passed
the 70 ps margin of repair at global routing.

5 Clock tree and SRAM windows
=============================

The own clock checks on the hand-off parasitics give the figures below.
Both SRAM figures include the inlier-list macros, measured like every
other macro against the registers that drive their address and capture
their read data.

.. table:: Clock tree of clk with the SRAM clock pins (r15)

   ==============================  ==============  ==============
   Figure                          SS              FF
   ==============================  ==============  ==============
   latest sink                     288.6 ps        187.8 ps
   earliest sink                   242.1 ps        148.7 ps
   skew, SRAM clock pins included  46.5 ps         39.1 ps
   worst SRAM window (list 0)      25.9 ps         27.1 ps
   ==============================  ==============  ==============

The skew misses the revision's aim of 31.5 ps, though not the 80 ps limit.
The tree stage balanced the registers to 16.6 ps on placement parasitics,
and routed they spread from 258.6 to 288.6 ps at SS, the latest in the load
unit at the north-east end. The SRAM clock aim sets each west macro 15 to
26 ps ahead of its own latest interface register, and those registers are
among the earliest of the block, so the clock pin of inlier list 0 at
242.1 ps is the earliest sink. A bound of 30 ps instead of 40 on the tree
builder gave the same tree in a trial on the layout of run r12's build J1
(skew 16.9 ps at the tree stage with either). A smaller lead for the
west macros was not tried.

6 Spare cells, chains and pins
==============================

The flow placed 686 spare cells in 49 groups of 14, 1% of the logic
cells, and spliced the 98 spare flops into the chains, which hold 965 to
968 flops (11,603 in all). The scan shift simulation shifts every chain
through. The LEF abstract of release 2.0 is byte for byte that of
release 1.2 at commit 3fc359e (and of 1.1), so every pin, the pin order, the
obstructions and the outline are unchanged.

7 Not run and open
==================

* The revision's aim of no overflow handed to detailed routing is missed
  by one gcell edge, so the own overflow check fails. The locked list of
  open items of the block takes no row of the project's own checks, so the
  miss stands here and in the README. A next try would keep the stacks off the first M5 strap behind the
  west edge of the correspondence banks near the core edges, or move that
  strap, and check the drop over the banks.
* The skew aim of 31.5 ps is missed (section 5).
* The lock check had nothing to compare in the clone; the release run r16
  compares it.
* Power and drop are estimates, because the SRAM views are abstract and
  typical only, and their power is the assumed one. The drop analysis uses
  ideal supplies on the M9 pins.
* The sign-off rtl check rests 515 of 36,260 compare points on 20,000
  random cycles, as its note says, and the equivalence is proved with
  ``scan_en`` and ``test_mode`` at 0. The drc check ran its deck on 93 of
  the die's 462 windows, and 42,571 markers in the 12 rules that stock
  blocks break too were not judged. LVS traced the metal to the cells' pins
  with the SRAMs as black boxes, since the kit has no LVS deck.
* The integration notes keep the port-register spread from r08 and the
  scan-enable insertion delays and reset delays from r06.
* The hold slack of +12.6 ps rests on hold repair at a 20 ps margin in mode
  func and on the ECO stage's buffers for mode shift. The flow does not
  repair hold in mode shift by itself.
