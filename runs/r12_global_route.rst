..
   ------------------------------------------------------------------
   r12_global_route.rst
   Revision B floorplan, grid and placement judged at global route
   ------------------------------------------------------------------

================================================
Run r12: revision B judged at global routing
================================================

Run r12 is a series of builds from synthesis to the end of global routing
(``make place``, ``make cts`` and the route stage's global routing), each
in a build folder of its own, on the RTL of commit eb95993 (the 1.2 fold).
Every build started from the same synthesized netlist. The scripts were
those of the working tree at the time of each build. The settings that
were kept landed in commit 41e7790. The figure that decides is the
overflow that the route stage hands to the detailed router, counted in
gcell edges over their adjusted capacity (the stock 25% reserve on M2 to
M7). The stage's own overflow report (``overflow.rpt``) was added during
the series. For the first builds the count comes from the stage's last
congestion report.

1 Baseline
==========

The folded RTL on the 1.1 floorplan and scripts (build ``base``) hands 89
tracks on 89 gcell edges to the router. Release 1.1 handed 205 in r08, on
its own netlist and after more SRAM hold buffers, but the places are the
same. The table gives the overflowing edges by region.

.. table:: Overflowing gcell edges by region at the end of global routing

   ==============================================  ======  ======  ======  ======  ======
   Region                                          base    west    core    C       J1
   ==============================================  ======  ======  ======  ======  ======
   west band and west macros, x < 51.6 um          0       8       0       3       0
   hypothesis pin field, x 51.6 to 70 um           53      1       7       2       0
   solver and registers, x 70 to 175 um            8       2       77      9       0
   sequence ROM and ranking, x 175 to 250 um       24      7       20      4       0
   scoring and load, x 250 to 286 um               0       0       0       0       0
   east banks                                      1       3       2       1       0
   total                                           86      21      106     19      0
   ==============================================  ======  ======  ======  ======  ======

The edges in the pin field are those of the 1.1 fault: the list macros
stand 8.1 um in front of the hypothesis macros' pin face (x 51.6 um), so
their 1,042 signal pins reach the solver over the list macros on M6.

2 List macro places
===================

Two places were built with every other setting of the 1.1 flow unchanged.
In ``west`` the list macros stand at the west core edge (x 2.16 um), pins
facing east into a 7.8 um routing channel before the hypothesis macros'
back. In ``core`` they stand flush with the north and south edges 32.4 um
east of the hypothesis pin face, pins facing east onto the solver's
register and inlier logic.

.. table:: The two list macro places

   ==========================================  ==========  ==========  ==========
   Figure                                      base        west        core
   ==========================================  ==========  ==========  ==========
   overflow after the first global route       94          32          129
   overflow handed to detailed routing         89          21          111
   wire length, first global route (um)        856,884     865,757     888,443
   worst setup slack at global route (ps)      +37.9       +12.7       +37.4
   ==========================================  ==========  ==========  ==========

In ``core`` the list macros stand in the path of the hypothesis read and
write nets, which run east to the scoring pipeline and the solver, and 64
of the overflowing edges form a column over the south list macro, as in
1.1. ``west`` costs 1.0% of wire against the baseline and ``core`` 3.7%.
The west edge was chosen. The pictures show the placed cell density in
grey, the macros in blue and each overflowing gcell edge as a red square.

.. image:: r12_overflow_base.png

.. image:: r12_overflow_west.png

.. image:: r12_overflow_core.png

With the list macros in the west band, the placer put the APB crossing
east of the hypothesis pin face (x 54 to 66 um), so the APB nets crossed a
hypothesis macro on M6 and eight edges overflowed at the corner of its pin
face. The crossing, the reset synchronizers and the test clock mux were
then held in the band between the two hypothesis macros by a placement
region, as the floorplan's west band intends.

3 Sequence ROM
==============

The ROM is found as the fan-in of the solver's instruction register back to
the program counter's registers: 7,174 cells at placement, 7,655 with the
buffers of repair. In the baseline its central box (5th to 95th
percentile of its cells) measured 34.5 x 35.1 um at 52.7% cell density, and
24 edges overflowed over it. With padding of 3 sites a side, 4 of the 19
edges of build C remained there. With 4 sites its box measured 53.8 x
48.3 um at 29.1% and no edge overflowed (J1). The spare cells keep out of
the ROM's box and 5 um around it.

4 Grid
======

The M5 to M8 via stacks of the core grid stand at every crossing of an M5
strap (5.4 um pitch) and an M8 strap (10.8 um pitch per net). In front of
each macro pin face (2 um) and over the 8 um of a macro behind its pin face
the stacks were removed from the first build of the series on. A first
thinning of the stacks in the logic (build E) removed the vias but left
their M6 and M7 pads, which changed no routing capacity and broke the final
report's supply check (PSM-0069 on 393 floating pads). The pads now go
with their vias. The overflow of build C lay mostly on M6 (22 of its first
29 tracks), and 14 of its 19 final edges, and 14 of F's 18, lie at a stack
site, where about one gcell in 25 does. West of the
east banks the stacks now stand on every other M8 strap of each net, and an
M5 strap runs at most 10.8 um to its next stack. In build I the one edge
left lay at a kept stack over the ROM, and with the ROM padding of 4 sites
(J1) none was left. Thinning to every third strap (J2) left one edge
elsewhere and was not kept. No drop analysis ran in this series. The
clearing over the macros took every stack off the 8.36 um macros and
failed the sign-off drop check in run r13, which gives the fix.

5 Placement aim, spares and repair margin
=========================================

Setup repair ran with a margin of 70 ps from build C on. The spare cells
(686 in 49 groups) were added from build G1 on. The table gives every build
of the series after the choice of place.

.. table:: Builds after the choice of the west edge

   =====  ===================================================  ========  =========  ===========
   Build  Change against the build before                      First GR  Handed on  Setup at GR
   =====  ===================================================  ========  =========  ===========
   C      west band region, ROM padding 3, setup margin 70 ps  29        20         +82.8 ps
   D      placement density 0.55 instead of 0.62               45        26         +83.1 ps
   E      C with stacks thinned (vias only)                    41        24         +94.2 ps
   F      C with routes aimed at 90% of capacity               26        19         +81.6 ps
   G1     F with the spare cells                               40        34         +82.3 ps
   G2     G1 aimed at 80%                                      8         3          +71.9 ps
   H1     G1 aimed at 75%                                      3         1          +82.7 ps
   H2     G1 aimed at 70%                                      4         2          +72.3 ps
   I      H1 with stacks thinned, pads included                4         1          +73.4 ps
   J1     I with ROM padding 4                                 4         0          +75.7 ps
   J2     I with stacks on every third M8 strap                3         1          +83.1 ps
   =====  ===================================================  ========  =========  ===========

A lower placement density (D) spread the cells without taking the overflow
away. The placer's routability mode swells cells where its own routes
exceed a share of capacity, by default 100%. The spare cells, repair to
70 ps and the SRAM clock aim's hold buffers all come after placement and
add to the routes, so at 100% the overflow stayed at 19 to 34 tracks. At
75% the first global route fell to 3 or 4 tracks. The settings of J1 were
kept: list macros at the west edge, the west band region, ROM padding of 4
sites, the stack rules, routes aimed at 75% and setup repair at 70 ps.

6 Not done
==========

The counts move by a few edges between builds that differ only in where
a few cells land, so a single build at each setting is a weak measure
below about five edges. The builds ran at six to eight threads, and the
layout repeats exactly only at a fixed count, so the flow now pins seven,
the count of J1. Two ways to clear the last edges
without moving cells were tried on a saved database and changed nothing:
a full global route in place of the incremental ones (34 tracks against
20), and local padding of the cells at the overflowing edges followed by
incremental placement and routing (18 to 16 edges).
