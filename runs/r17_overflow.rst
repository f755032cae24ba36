..
   ------------------------------------------------------------------
   r17_overflow.rst
   The last global-route overflow of revision B, found and removed
   ------------------------------------------------------------------

==================================================
Run r17: the last overflow of revision B
==================================================

Run r15 handed one gcell edge of global-route overflow to the detailed
router, so the own overflow check of ``make signoff`` failed. Run r17
finds the cause and judges the fixes at global routing, in two series.
Both run at seven threads, the flow's fixed count, and count overflow as
the route stage does: gcell edges over their adjusted capacity (the
stock 25% reserve on M2 to M7). The second series' settings landed in
commit 8256944.

* Series A reruns only global routing, with the route stage's command and
  the functional constraints, on a copy of r15's clock-tree database. For
  a grid variant, the grid is taken off and built again by the project's
  grid and stack scripts before routing.
* Series B builds from the floorplan to the end of the route stage's
  global routing (``make cts`` and the stage's own ``grt`` target), each
  build in a folder of its own and on r15's synthesized netlist. Two of
  them went on to the final layout and to a partial sign-off run.

1 Where the overflow lies
=========================

Global routing on r15's database, unchanged, hands on one edge, the twin
over bank 0 of the r15 edge over bank 4. Every edge of this kind seen in
run r15, its trials and series A lies at one of two places.

Over the east banks' first column (the 256x64 macros of banks 0 and 4,
x 286.3 to 303.0 um) M6 is the only horizontal layer, since the macros
block M1 to M4, and every net of the banks east of them crosses them
there. The stacks from the M5 straps to the M8 straps have six cut rows,
whose M6 and M7 pads stand 0.454 um across the M6 tracks. Such a pad
leaves one M6 track of the six that a gcell has after the reserve, and
the r15 edge (x 288.4 to 289.0 um, y 6.3 to 6.8 um, capacity 1, usage 2)
lies at the first strap's stack over bank 4.

In front of the hypothesis macros' pin faces (x 51.6 um) the vertical
tracks are full. The read data of one bit of the two macros meets in one
mux, and their write data and addresses are shared, so each bit's wiring
joins a pin of one face to the same bit's pin of the other: about 500
nets cross the level of the band between the macros upright. The routes
of variant A3 below cross every horizontal gcell line of the column
x 53.6 to 54.2 um between y 45.6 and 50.7 um on 25 to 27 of its 26
vertical tracks (M3 11, M5 9, M7 6); the one over is at y 48.45 um, the
top corner of the south macro's pin face. The route stage's log names
a corner of the two faces at the band as the tightest place of the die,
at 100 or 101% of what detailed routing can fill, in r15 and in every
variant of series A.

2 Series A: the grid over the first bank column
===============================================

.. table:: Global routing alone on r15's clock-tree database

   ====  ====================================================  =====  ==========================================
   Run   Grid                                                  Edges  Where, capacity and usage
   ====  ====================================================  =====  ==========================================
   A0    as r15                                                1      over bank 0, x 288.4 um y 92.3 um, 1 / 2
   A1    grid built again by r15's scripts, six cut rows       1      the same edge
   A2    two cut rows in every stack                           1      hypothesis face, x 55.9 um y 48.5 um, 24 / 25
   A3    two cut rows over the logic and the first bank        1      hypothesis face, x 53.6 um y 47.9 um, 26 / 27
         column, six over the other macros
   A4    as A3, and two cut rows over the hypothesis macros    5      both face corners at the band, and x 285.6 um
   ====  ====================================================  =====  ==========================================

A1 shows that the grid built again is the same grid. With two cut rows the
pads are 0.134 um across, and no edge over the banks is left in A2 and A3.
A3 keeps six rows over the macros whose drop in run r15 was highest (1.5
to 2.1%, all banks east of the first column, and the lists at 1.8%); the
first column dropped 1.1% and the logic 1.1% at most. With more M6 free
over the hypothesis macros (A4) more nets crossed them and the face
corners overflowed, so those macros keep six rows. Earlier trials of the
same series, run at four threads and without the constraints, which moves
the routes, removed the stacks of the first strap over banks 0 and 4
altogether. No edge was then left at that strap, but one appeared at the
next strap's stack (x 293.6 um, capacity 2) beside others at the
hypothesis faces and just west of the banks, so the pads of every strap
over the column, not one strap, are the cause.

3 Series B: the strip in front of the hypothesis faces
======================================================

All three builds have the grid of A3. A soft placement blockage keeps
cells out of a strip in front of both hypothesis faces, 4 um wide in
r15.

.. table:: Builds from the floorplan, judged at global routing

   ====  =====================================  =====  =========  ============  ===========  =========
   Run   Strip in front of the faces            Edges  Tightest   Wire (first   Setup at     Setup,
                                                                  route)        global rte   final
   ====  =====================================  =====  =========  ============  ===========  =========
   r15   4 um                                   1      100%       885,293 um    +71.8 ps     +83.2 ps
   B1    4 um                                   1      98%        878,538 um    +82.6 ps     -
   B2    8 um within 10 um of the band,         0      96%        903,390 um    +84.9 ps     +85.3 ps
         4 um elsewhere
   B3    8 um                                   0      93%        901,186 um    +80.5 ps     +87.5 ps
   ====  =====================================  =====  =========  ============  ===========  =========

Setup is the flow's own figure at SS, at the end of global routing and
on the final layout. B1's edge lies at the face of the south macro, x 54.2
um y 33.1 um, capacity 27: with the banks' edges gone, the face is all
that is left. B2 and B3 hand no edge on. B3's tightest place, at the same
face (x 51.3 to 53.6 um, y 33.1 to 35.3 um), has 93% of what detailed
routing can fill, the most room of the three, and its rule is one strip
width, so B3 was kept.

Both went on to the final layout and to the sign-off command's checks
that a new grid and placement bear on (``--only
slack,electrical,ir,drc,grid,routing,lvs,clocks``). Each check passed in
both.

.. table:: Partial sign-off of B2 and B3

   ===============================  ==============  ==============
   Figure                           B2              B3
   ===============================  ==============  ==============
   setup, func SS                   +98.5 ps        +95.3 ps
   hold, worst                      +15.2 ps        +13.6 ps
   static drop, VDD / VSS           2.15 / 2.19%    2.15 / 2.19%
   wire length                      744,280 um      742,370 um
   checks of the run                8 of 8 pass     8 of 8 pass
   ===============================  ==============  ==============

The drop is that of r15 (2.07 and 2.12%) plus 0.07 points, and still
lies over the 256x64 macros of banks 5 and 2; the logic's worst rose from
1.1% to 1.35% in both.
The wire is 2.5% over r15's 724,415 um. The hand-off of B3 gave a LEF
abstract byte for byte that of r15 and of release 1.2, and its timing
models were committed for the sign-off run r18.

4 Not run
=========

* The other sign-off checks ran only in r18, on the same settings.
* B1 was not routed further, since it overflowed.
