..
   ------------------------------------------------------------------
   r41_release34.rst
   Rebuild and sign-off of release 3.4 without overflow
   ------------------------------------------------------------------

=========================================================
Run r41: release 3.4 rebuilt without overflow, signed off
=========================================================

Run r41 is the release build of release 3.4 that replaces run r39: ``make
signoff SIGNOFF_ARGS=--record`` on commit c0987a2 in a worktree beside the
project's checkout, with a build folder that started empty, at the flow's
seven threads. The RTL, the sequence ROM and the P3P figures are those of
r39 (run record r39). Two layout changes close the own overflow check that
r39 failed and the slew that a first trial missed. It took 45 minutes with
a second sign-off run and the integration measurements on the machine.

Twenty-nine checks passed. The faults check could not copy the project
into its scratch folders, because the disk was full with old build
folders, and ended in an error on all eight faults. With the old folders
removed, the faults check alone (``--only faults`` into its own folder)
caught all eight. The make run stopped at the sign-off verdict, so the own
checks were run after it on the same build (``make xcheck scan-check
clock-check floorplan-check pin-check overflow-check``), and all passed.
The release run r42 then ran every check on this build.

.. code-block:: text

   SIGNOFF FAIL prestatyn_ransac (not signed off): 29 passed; failed: faults
   PASS  faults       8 of 8 items passed, 175 s
   PASS overflow: no gcell edge over its capacity at the end of global routing

.. table:: Own checks of run r41

   ==================  ============================================================
   Check               Result
   ==================  ============================================================
   reset four-state    XCHECK PASS, no control output unknown after reset
   scan shift          SCAN PASS, 12 chains of 1,001 to 1,003 flops
   SRAM clocks         PASS at SS and FF, every macro inside the 80 ps window
   clock tree          PASS at SS and FF
   floorplan           PASS
   pins                266 pins, PASS
   overflow            no gcell edge over its capacity at the end of global routing
   ==================  ============================================================

1 Changes
=========

The strip in front of the hypothesis macros' pin faces, kept free of cells
by a soft placement blockage, widens from 8 to 10 um. The netlist of
release 3.4 puts more hold cells in front of those pins, and at 8 um
global routing handed 23 tracks on 16 gcell edges to detailed routing
where the band between the hypothesis macros meets the solver (run r39).
Trials of the route stage at 10 and 12 um left none over.

With the wider strip, the hold pass of the test paths left two
``pose_data`` ports driven by HB1 hold cells, whose slew missed the 320 ps
limit at SS in mode ``shift`` (337.5 and 326.3 ps). The pass now puts a
BUFx2 after a hold cell that drives an output port, kept from later repair
like the input port buffers. A first build of both changes passed the
electrical and slack checks, and its views are the committed
``views/3.4``. Its final DEF, netlist and SS model equal r41's byte for
byte.

2 Before and after
==================

The table compares run r41 with run r39, the first release build of 3.4,
and with release 3.3 (r37). Slacks, electrical and power figures are the
sign-off command's, the clock figures those of the hand-off clock report,
and power and drop rest on abstract SRAM views (estimates).

.. table:: Runs r37, r39 and r41

   ===================================  ====================  ====================  ====================
   Figure                               3.3 (r37)             3.4 (r39)             3.4 (r41)
   ===================================  ====================  ====================  ====================
   cycles per problem                   119,663               120,015               120,015
   synthesized cells                    56,607                57,728                57,728
   function cells placed, spares        67,628, 616           68,874, 616           69,311, 616
   setup, func, SS                      +36.1 ps              +36.2 ps              +35.9 ps
   hold, func, FF                       +15.6 ps              +16.8 ps              +15.1 ps
   hold, shift, FF                      +16.4 ps              +16.8 ps              +6.3 ps
   insertion delay, SS                  309.4 ps              330.7 ps              321.3 ps
   skew, SRAM pins included, SS         34.9 ps               46.5 ps               36.1 ps
   skew, SRAM pins included, FF         27.1 ps               32.7 ps               29.9 ps
   worst SRAM window, SS and FF         27.8, 24.1 ps         26.9, 21.6 ps         28.0, 21.3 ps
   hold cells and buffers               2.73% (4,354)         2.77% (4,467)         3.10% (4,896)
   SLVT share of cells                  4.2%                  3.9%                  3.9%
   power on the workload, TT            112.89 mW             112.93 mW             112.96 mW
   static drop, VSS and VDD             2.30%, 2.26%          2.30%, 2.26%          2.30%, 2.26%
   worst slew, worst load               286.6 ps, 12.4 fF     313.5 ps, 13.6 fF     301.5 ps, 12.8 fF
   wire length                          676,785 um            673,535 um            675,534 um
   gcell edges over, global route       0                     16                    0
   scan chains                          12 of 1,001 to 1,004  12 of 1,001 to 1,004  12 of 1,001 to 1,003
   ===================================  ====================  ====================  ====================

The skew at SS is back within the 40 ps aim of release 3.1, and nothing
overflows. The hold cells and buffers take 3.10% of the cell area, 0.10
points over the aim of 3%. With the wider strip the layout holds 429 more
of them than r39. The worst hold in mode ``shift``,
+6.3 ps at FF, is an APB address input into the crossing's command
register, the path the extra 10 ps of the test-path pass is for. The rtl
check rests 609 of 37,564 compare points on random cycles.

3 Not run
=========

The power breakdown by class and unit was not run. The logic power is
the sign-off power less the SRAM share of the sign-off report.
