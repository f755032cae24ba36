..
   ------------------------------------------------------------------
   integration.rst
   Placement, connection and timing of the block in the SoC
   ------------------------------------------------------------------

==================================
PRESTATYN-RANSAC integration notes
==================================

1 Outline
=========

``prestatyn_ransac`` is one flat ASAP7 block with a core clock ``clk``
(1.111 ns), an APB clock ``pclk`` (5 ns), 20 SRAM macros and 12 scan chains.
It is a 4:1 strip placed between the feature matcher to the north and the
sensor-fusion block to the south. The outline was fixed at RTL freeze, as
derived in section 6 of the PRESTATYN-RANSAC block specification, and it never
grows: the sign-off limits hold the die area at or below 44,342 um2. The
block is placed in orientation N, and every coordinate in this document is
counted from the lower left corner of the die.

Release 2.0 is revision B of the layout. It carries the function of release
1.2 in the same outline and with the same pins. Every figure comes from the
run that a table or sentence names, on its final layout after the ECO stage.
Run r19 is the sign-off run of release 2.0, which builds revision B from an
empty build folder. Figures of release 1.1 (r08) appear only where the text
compares the two. The outline and the cells of r19 are given below.

.. table:: Outline and cells (r19)

   ===========================  =============================================
   Item                         Value
   ===========================  =============================================
   die                          414.72 x 106.92 um (0, 0 to 414.72, 106.92)
   core                         410.40 x 102.60 um (2.16, 2.16 to 412.56, 104.76)
   margin, die edge to core     2.16 um on every side
   function cells               72,084 placed, 10,482.5 um2
   spare cells                  686 placed, 87.2 um2 (section 11)
   tap cells                    2,730, 79.6 um2
   utilization of the core      54.4%, macros, tap cells and spare cells included
   ===========================  =============================================

The hypothesis and correspondence macros sit at both ends of the strip,
flush with the north and south core edges. The inlier-list macros stand
against the west core edge behind the hypothesis macros, with their pins
facing east. The logic fills the middle, from the clock, reset and APB
crossing logic in the band between the hypothesis macros to the scoring and
load logic in the east. The placement of the macros in the r19 final DEF,
with the soft placement blockage in front of the hypothesis pin faces, is
given below.

.. table:: Macro placement (r19)

   ==========================  ==================  =====  ================  ============================  ===============
   Item                        Master              Count  x (um)            y (um)                        Pins face
   ==========================  ==================  =====  ================  ============================  ===============
   hypotheses                  fakeram7_64x256     2      18.36 to 51.61    57.936 to 104.736 (macro 0),  east
                                                                            2.16 to 48.96 (macro 1)
   inlier lists                fakeram7_256x32     2      2.16 to 10.52     62.736 to 104.736 (list 0),   east
                                                                            2.16 to 44.16 (list 1)
   correspondences             fakeram_256x64,     8 + 8  286.32 to 412.56  62.736 to 104.736 (buffer 0   east (256x64),
                               fakeram7_256x32                              on the north edge), 2.16 to   west (256x32)
                                                                            44.16 (buffer 1 on the south
                                                                            edge)
   hypothesis pin field strip  soft placement      1      51.61 to 59.61    2.16 to 104.76 (the whole     none
                               blockage                                     core height)
   ==========================  ==================  =====  ================  ============================  ===============

The channels between macros that are narrower than 14 um (7.84 um between
the list and hypothesis macros, 6.48 um inside each correspondence bank)
carry placement blockages and hold only routing. A placement region keeps
the clock entry, the test clock mux, the reset synchronizers and the APB
crossing in the band between the two hypothesis macros (y 48.96 to
57.936 um).

The strip in front of the hypothesis pin faces, 8 um wide over the whole
core height and the band included, is a soft placement blockage. It is
meant to keep the read mux of the two macros and the hold buffers of their
shared write data off the pins' escape routes and off the vertical tracks
that join the two faces, as section 6 of the PRESTATYN-RANSAC block
specification gives. Because the blockage is soft, the tap and end cells of
its rows stand in it. In the r19 final DEF, 378 hold buffers and 134 other
cells also stand at least partly in it.

2 Pins
======

Each long edge faces one neighbour. The west edge faces the SoC's APB,
clock, reset, interrupt and test connections, and the east edge has no pins.
The edges are listed below.

.. table:: Edges and neighbours

   =====  ===================  =======================================================
   Edge   Faces                Ports
   =====  ===================  =======================================================
   north  feature matcher      ``corr_*``
   south  sensor-fusion block  ``pose_*``
   west   SoC                  ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
                               ``irq``, ``test_mode``, ``scan_*``
   east   none                 none
   =====  ===================  =======================================================

Every signal pin has a fixed position, set by name in the pin script and
held by the floorplan check, so that neither a new netlist nor a new
floorplan moves a pin. Release 1.1 moved every pin of release 1.0 except
``clk``, computing the positions from the outline and the macro edges of its
floorplan. The pins, the pin order and the outline of release 2.0 are those
of releases 1.1 and 1.2. Each bus runs in bit order, bit 0 at the west or
south end, with its handshake at the west or south end of the bus, at a
pitch of 0.384 um (eight tracks). The specification's floorplan section
gives the reasons for each group's place.

The pin tables below are generated by ``flow/pin_table.py`` from the pin
shapes of the r19 final DEF, and are replaced whole when it runs again. They
are the same as those of r08. Positions are the centres of the pin shapes
along their edge. The exact shape of every bit is in the LEF abstract
(section 10).

.. Written by flow/pin_table.py FINAL_DEF --update on this file.

.. pin tables begin

The north edge holds 83 signal pins on M5, from x = 250.860 to 282.348 um.
Every pin is 0.024 um wide and reaches 0.084 um into the die.

.. table:: North edge pins

   ===============  =========  =====  ====  ==================
   Port             Direction  Layer  Pins  x (um)
   ===============  =========  =====  ====  ==================
   corr_valid       input      M5     1     250.860
   corr_ready       output     M5     1     251.244
   corr_last        input      M5     1     251.628
   corr_data[79:0]  input      M5     80    252.012 to 282.348
   ===============  =========  =====  ====  ==================

The south edge holds 67 signal pins on M5, from x = 125.052 to 150.396 um.
Every pin is 0.024 um wide and reaches 0.084 um into the die.

.. table:: South edge pins

   ===============  =========  =====  ====  ==================
   Port             Direction  Layer  Pins  x (um)
   ===============  =========  =====  ====  ==================
   pose_valid       output     M5     1     125.052
   pose_ready       input      M5     1     125.436
   pose_last        output     M5     1     125.820
   pose_data[63:0]  output     M5     64    126.204 to 150.396
   ===============  =========  =====  ====  ==================

The west edge holds 116 signal pins on M4, from y = 3.180 to 67.116 um. Every
pin is 0.024 um wide and reaches 0.084 um into the die.

.. table:: West edge pins

   ================  =========  =====  ====  ================
   Port              Direction  Layer  Pins  y (um)
   ================  =========  =====  ====  ================
   pclk              input      M4     1     3.180
   presetn           input      M4     1     4.188
   apb_psel          input      M4     1     4.572
   apb_penable       input      M4     1     4.956
   apb_pwrite        input      M4     1     5.340
   apb_paddr[11:0]   input      M4     12    5.724 to 9.948
   apb_pstrb[3:0]    input      M4     4     10.332 to 11.484
   apb_pwdata[31:0]  input      M4     32    11.868 to 23.772
   apb_prdata[31:0]  output     M4     32    24.156 to 36.060
   apb_pready        output     M4     1     36.444
   apb_pslverr       output     M4     1     36.828
   irq               output     M4     1     49.116
   rst_n             input      M4     1     49.500
   clk               input      M4     1     53.484
   test_mode         input      M4     1     57.516
   scan_en           input      M4     1     57.900
   scan_in[11:0]     input      M4     12    58.284 to 62.508
   scan_out[11:0]    output     M4     12    62.892 to 67.116
   ================  =========  =====  ====  ================

The east edge has no pins.

The supply pins are strap shapes over the core. The table gives their centres
along x, the distinct spacings between neighbouring centres of one net, and
their extent in y.

.. table:: Supply pins

   ===  =====  ======  ==========  =================  ==============  ================
   Net  Layer  Shapes  Width (um)  x of centres (um)  Spacing (um)    y (um)
   ===  =====  ======  ==========  =================  ==============  ================
   VDD  M9     25      1.600       7.360 to 406.960   10.800, 21.600  2.151 to 104.769
   VSS  M9     25      1.600       4.160 to 403.760   10.800, 21.600  2.151 to 104.769
   ===  =====  ======  ==========  =================  ==============  ================

.. pin tables end

3 Port budgets
==============

Every port delay in the constraints is a budget for the logic outside the
block. It is counted from the clock arrival at one reference register: the
register whose clock arrival, at every corner, lies nearest the mean arrival
over all registers of that clock. The constraints pick it with a helper of
the sign-off command (``at_mean_arrival``). It averages the early and late
arrival at each register clock pin of the clock, leaves out the SRAM macros
and the clock gates, and takes the mean at each corner. It then names the
register whose largest deviation from the mean, over the corners, is the
smallest. Before the clock tree is built it names none, and the budgets
count from the ideal clock edge. The mean arrivals of r19 are given in
section 4. The hand-off constraints of section 10 carry every port delay
with the reference register's arrival at their corner already added.

An input budget is the latest arrival at the pin after the clock edge at the
reference. An output budget is the time left outside the block, from the pin
to the setup of the capturing register, before the next clock edge at the
reference. Every minimum delay is 0 ps, so the outputs change no earlier
than the clock edge at the reference, and the inputs must not either. Both
modes use a clock uncertainty of 35 ps for setup and 8 ps for hold.

The budgets of mode ``func`` are given below.

.. table:: Port budgets, mode func

   ============================================  =====  ===========  ============  ========
   Ports                                         Clock  Input (ps)   Output (ps)   Load
   ============================================  =====  ===========  ============  ========
   ``corr_valid``, ``corr_last``, ``corr_data``  clk    450
   ``corr_ready``                                clk                 450           5 fF
   ``pose_ready``                                clk    500
   ``pose_valid``, ``pose_last``, ``pose_data``  clk                 500           5 fF
   ``irq``                                       clk                 550           10 fF
   ``scan_in``, ``scan_out`` (static)            clk    500          500           10 fF
   APB inputs                                    pclk   2,500
   ``apb_prdata``, ``apb_pready``,               pclk                2,500         10 fF
   ``apb_pslverr``
   ============================================  =====  ===========  ============  ========

``test_mode`` and ``scan_en`` are held at 0 in this mode. The resets are
asynchronous and are bounded to 1,100 ps from the pin to the clear pins of
their synchronizers, with no removal check, because the synchronizers
release them. ``clk`` and ``pclk`` are asynchronous to each other, so the
SoC need not balance them.

In mode ``shift`` the tester drives and samples the ports on ``clk``, with a
period of 10 ns. The budgets of that mode are given below.

.. table:: Port budgets, mode shift

   =========================================================  =====  ==========  ===========  =====
   Ports                                                      Clock  Input (ps)  Output (ps)  Load
   =========================================================  =====  ==========  ===========  =====
   ``scan_en``, ``scan_in``                                   clk    2,000
   ``scan_out``                                               clk                2,000        10 fF
   ``rst_n``, ``presetn``, ``corr_valid``, ``corr_last``,     clk    2,000
   ``corr_data``, ``pose_ready``, APB inputs
   ``corr_ready``, ``pose_valid``, ``pose_last``,             clk                2,000        10 fF
   ``pose_data``, ``irq``, APB outputs
   =========================================================  =====  ==========  ===========  =====

``test_mode`` is held at 1 in this mode, and ``pclk`` reaches no register.

In both modes every input, the clock pins included, is timed as driven by a
``BUFx2_ASAP7_75t_R``. The SoC should drive each pin at least as strongly.

4 Clocks
========

``clk`` enters at the middle of the west edge and ``pclk`` near its south
end, at the positions given in the table of west edge pins. ``clk`` feeds one
tree built by the tree builder with SLVT buffers, as described in section 7
of the PRESTATYN-RANSAC block specification. Each SRAM clock pin hangs on
that tree through two buffers of its own, aimed 25 ps ahead of its latest
interface register. The global-route stage aims each SRAM again on the
global routes by trimming its two buffers between SLVT, LVT and RVT cells of
one footprint. The ECO stage (``make eco``) then trims any SRAM that is more
than 8 ps off its aim on the routed parasitics. In r19 it trimmed seven:
the 256x32 macros of correspondence banks 0, 1 and 4, the 256x64 macro of
bank 4, both hypothesis macros and inlier list 1. One SRAM stays more than
8 ps behind its aim at SS, inlier list 0 by 13.0 ps, and its two buffers
are already SLVT cells. ``pclk`` reaches the APB registers
through the test clock mux in the west band.

The ECO stage of r19 also puts two ``BUFx2_ASAP7_75t_R`` buffers in series on
each of the 48 APB address, data and strobe inputs, 96 buffers in all, and
routes the 144 nets they touch again. Run r14 missed hold in mode ``shift``
at FF by up to 10.2 ps on 9 of the APB crossing's command registers, which
sit in the west band behind the test clock mux. The flow repairs hold in mode
``func`` only and does not reach these paths. The buffers stand in the rows just above inlier list 1,
within 14 um of the west core edge (x 2.54 to 15.28 um, y 46.17 to 47.52 um),
and none of them stands in the strip in front of the hypothesis pin faces.

The mean arrival of each clock at its registers is the figure that the SoC's
tree must balance against. Its value in r19, as the hand-off clock report
gives it, is given below. The SRAM clock pins and the clock gates are not
part of this mean.

.. table:: Mean clock arrival at the registers (r19, hand-off clock report)

   =====  =====  ========  ========  ========
   Clock  Mode   SS (ps)   TT (ps)   FF (ps)
   =====  =====  ========  ========  ========
   clk    func   237.6     181.7     151.5
   clk    shift  237.6     181.7     151.5
   pclk   func   117.0     86.1      69.4
   =====  =====  ========  ========  ========

The spread of the port registers about the mean comes from the sign-off
clocks check of r19. The 314 port registers of ``clk`` lie within 12.3 ps
of the mean at SS (11.5 ps at TT, 12.4 ps at FF), and the 87 of ``pclk``
within 3.4 ps. The port
budgets of section 3 hold as written when the SoC clocks the neighbours'
interface registers at the block's mean arrival. The SoC's trees must
therefore reach the ``clk`` and ``pclk`` pins earlier than those registers
by the figures above. The hand-off constraints carry the mean resolved to
numbers (section 10).

The spread of the whole tree, the 20 SRAM clock pins included, is given
below against the specification's limits of 350 ps of insertion and 80 ps of
skew. It comes from the project's clock tree check on the r19 final layout
with the hand-off parasitics, across 11,552 clock sinks, as the hand-off
clock report gives it. At SS the earliest sink is the clock pin of
hypothesis macro 1 and the latest a register of the load unit. At FF both
are registers, the latest a spare flop. The figures are estimates, because
the SRAM clock pin load comes from the kit's typical-only abstract views.

.. table:: Clock tree of clk with the SRAM pins (r19, tree check, estimate)

   ======  ================  ==================  =========
   Corner  Latest sink (ps)  Earliest sink (ps)  Skew (ps)
   ======  ================  ==================  =========
   SS      272.8             244.0               28.8
   FF      179.4             152.3               27.1
   ======  ================  ==================  =========

The same check on the r19 final layout with the parasitics of the flow's
own extraction, as ``make signoff`` runs it after the sign-off command,
gives 267.7 ps of insertion and 31.0 ps of skew at SS, and 174.8 ps and
27.1 ps at FF.

5 Resets
========

Both resets are asynchronous and active low. ``rst_n`` resets the ``clk``
domain and ``presetn`` the APB side on ``pclk``. Each passes a two-flop
synchronizer that asserts at once and releases on the second edge of its own
clock. Every other register resets synchronously from the synchronized reset,
and every clock gate is held open during reset, as section 2 of the
PRESTATYN-RANSAC block specification gives. Both clocks must therefore run
while a reset is held.

Each reset must be held low for at least 16 ``pclk`` cycles, alone or
together with the other, as section 6.1 of the PRESTATYN-RANSAC interface
specification requires. The block needs no order between the two. The core
reset alone abandons the problems in flight and makes APB accesses complete
with an error, and the APB reset alone leaves the core running. The feature
matcher and the sensor-fusion input must be reset with ``rst_n`` so that
they restart at a problem and pose boundary. Sections 6.2 to 6.4 of the
interface specification give the behaviour during and after each reset.

In test mode (``test_mode`` = 1) both synchronizers are bypassed, and the
pins reach the registers directly through a select built from kit cells. The
tester then drives ``rst_n`` and ``presetn`` as inputs on ``clk`` (section 9).

The hand-off timing models treat the release of each reset as a synchronous
input of its clock, where the constraints treat it as asynchronous. Section
10 compares the two.

6 APB
=====

The registers are reached through a 32-bit APB slave on ``pclk`` with a
12-bit byte address, write strobes, ``apb_pready`` and ``apb_pslverr``. The
slave always inserts wait states and does not read ``apb_penable``, which
must still be connected. The access timing, the register map, the reset
values and the two inlier-list windows are given in section 4 of the
PRESTATYN-RANSAC interface specification. ``irq`` is a level interrupt,
active high and timed on ``clk``.

7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, with their pins on M9 as
given in the table of supply pins (section 2). The grid, as built by the
power grid script of the flow, is given below.

.. table:: Power grid

   =======  ======================  ==========  ============  ==========  ========================================
   Layer    Shapes                  Width (um)  Spacing (um)  Pitch (um)  Extent
   =======  ======================  ==========  ============  ==========  ========================================
   M1, M2   rails                   0.018                     0.54        every row boundary
   M5       vertical straps         0.12        0.072         5.4         the core, across the SRAM M4 supply pins
   M8       horizontal straps       1.6         1.6           10.8        the core
   M9       vertical straps, pins   1.6         1.6           21.6        the core, and a second set between
                                                                          them over the east banks, which
                                                                          halves the pitch there
   =======  ======================  ==========  ============  ==========  ========================================

The via stacks from M5 to M8 leave out a 2 um strip in front of each macro
pin face and the 8 um of the macro behind it, but each macro keeps its
stacks over at least one strap pitch (5.4 um), and the rest of a macro keeps
all of its stacks. Only over the logic between the west macros and the east
banks (x 51.61 to 286.32 um) do the stacks stand on every other M8 strap of
each net, as section 8 of the block specification gives. Over the logic
and over the 256x64 macros of banks 0 and 4 the stacks keep the two middle
of their six cut rows, so that their M6 and M7 pads take fewer M6 tracks.
The M8 straps and the M9 pins are those of release 1.2. The SoC must connect every M9 shape
of each net, because the drop analysis assumes an ideal supply at all of
them.

The specification's static IR drop limit is 3%. The figures below come
from the sign-off command's drop and power analysis of r19. They are
estimates, because the SRAM power comes from the kit's abstract views and an
assumed figure per instance. The block's own drop adds to the SoC's drop up
to the M9 pins, so where the SoC keeps the 3% for the whole path to the
cells, its grid may drop at most 0.81% at the block's pins.

.. table:: Drop and power (r19, sign-off ir and power, estimate)

   ==========================  ==========================================================
   Figure                      Value
   ==========================  ==========================================================
   static drop, VSS            2.19% (15.3 mV) at 357.80, 83.52, in the bank 2 256x64 SRAM
   static drop, VDD            2.15% (15.0 mV) at 326.24, 23.33, in the bank 5 256x64 SRAM
   power on the workload, TT   112.1 mW, of which 94.0 mW in the SRAMs, glitches left out
   ==========================  ==========================================================

8 Keep-outs and routing layers
==============================

The block's signals are routed on M2 to M7, and M8 and M9 carry its supply
only. The signal wiring per layer of r19, summed over the signal routes of
its final DEF, is given below. The total is 742,372 um. The router's own
count at the end of the ECO stage's detailed routing agrees to within 1 um
on every layer. Before the ECO stage the routed layout held 740,164 um.

.. table:: Signal wiring per layer (r19, final DEF)

   =====  ================  ====================================
   Layer  Direction         Signal wire (um)
   =====  ================  ====================================
   M2     horizontal        89,175
   M3     vertical          163,580
   M4     horizontal        152,018
   M5     vertical          119,521
   M6     horizontal        157,459
   M7     vertical          60,620
   =====  ================  ====================================

The 2.16 um margin between the die edge and the core holds no cells, and the
signal pins sit on the die edge. The LEF abstract closes M1 to M7 over the
whole die, so the SoC keeps its own cells and wires out of the outline on
those layers and reaches the pins from outside. On M8 the abstract shows only
the block's straps, and on M9 only its supply pins, so the SoC can route
over the block on the tracks between them. The block was extracted and
signed off with no wire above M7 but its own grid, so the SoC's own
extraction and timing must cover any wire it routes there.

9 Scan
======

Scan replaces every register but the four reset synchronizer flops and forms
12 chains of 965 to 968 flops (11,603 in all), stitched by placement, from
``scan_in[i]`` to ``scan_out[i]``. The chains hold the 11,505 flops of the
function and the 98 spare flops of section 11, which were spliced into the
shorter chains. The lengths are those of the r19 chain file, traced through
the netlist (section 10). Because the stitching follows placement, the order
of the flops changes with every layout, and the netlist and chain file of
each hand-off give the chains of that layout.

``test_mode`` must be 0 in functional operation, and ``scan_en`` must be 0
whenever ``test_mode`` is 0. For test, the tester holds ``test_mode`` at 1
throughout. The test clock mux then feeds ``clk`` to the APB registers, so
every chain shifts on ``clk`` and ``pclk`` is unused. The shift clock is
``clk`` at 10 ns (mode ``shift``). ``scan_en`` is 1 to shift and 0 to
capture, and while it is 1 every clock gate is open. The resets reach the
registers through the bypass and are timed as inputs on ``clk``, and the
tester holds them static while it shifts and captures. The tester's budgets
are those of mode ``shift`` in section 3.

In r19 ``scan_en`` reaches its 11,607 loads, the scan-enable pins of the
11,603 flops and the test enables of the four clock gates, through a
planned tree of 638 buffers, built after global placement and kept from
later repair. Every load is eight buffers from the pin. ``test_mode`` has a
tree of the same kind. The delays below were measured with OpenROAD on the
r19 final layout with its hand-off parasitics and the hand-off constraints
of mode ``shift`` at each corner, with their on-chip variation derates,
from the pin to the earliest and the latest load.

.. table:: Insertion delay of scan_en (r19, mode shift)

   ======  ===================  =================
   Corner  Earliest load (ps)   Latest load (ps)
   ======  ===================  =================
   SS      326.9                473.4
   TT      237.5                351.4
   FF      185.9                280.5
   ======  ===================  =================

The shift constraints time this delay inside the block, so the tester's
budget for ``scan_en`` is the 2,000 ps of section 3 at the pin. The worst
slew at a ``scan_en`` load in r19 is 111.3 ps at SS, at the test enable of
the scoring pipeline's clock gate, against the 320 ps slew limit of
sign-off.

10 Hand-off views
=================

The views are built from the final layout by ``make handoff`` into
``build/handoff/``, and ``make signoff`` builds them ahead of its sign-off
run. The set of views is given below.

.. table:: Hand-off views

   ==================================  ================================================================
   File                                Content
   ==================================  ================================================================
   prestatyn_ransac.gds                merged layout, as the sign-off command reads it
   prestatyn_ransac.lef                abstract: outline, pins, obstructions, M9 supply pins
   prestatyn_ransac_SS.lib,            timing models of mode ``func`` at each corner, with the die
   _TT.lib, _FF.lib                    area as cell area, estimates where a path touches an SRAM
   prestatyn_ransac.v                  scan-inserted netlist of the final layout, spare cells included
   prestatyn_ransac_scan_chains.txt    length, first and last flop of each chain
   prestatyn_ransac.spef               parasitics of the final layout, for every corner
   prestatyn_ransac_func_SS.sdc,       plain constraints of mode ``func`` at each corner
   _func_TT.sdc, _func_FF.sdc
   prestatyn_ransac_shift_SS.sdc,      plain constraints of mode ``shift`` at each corner
   _shift_TT.sdc, _shift_FF.sdc
   prestatyn_ransac_clock.rpt          mean clock arrival at the registers and the reference register
                                       of each clock, mode and corner, clock arrival of each SRAM
                                       against its interface registers, insertion and skew of ``clk``
                                       with the SRAM pins, hold-buffer share of the cell area
   ==================================  ================================================================

The kit has one set of RC rules, so the block has one parasitics file. It is
extracted by OpenROAD from the final DEF with that rule set, and the timing
sessions behind the models and constraints read it at SS, TT and FF alike,
as the sign-off command does. The SoC should read it at every corner, and
the corners then differ by their Liberty files alone.

Each constraints file is plain SDC for one mode and one corner. It holds SDC
commands whose arguments are numbers, names and the standard object queries
(``get_ports``, ``get_clocks``, ``get_lib_cells``, ``all_inputs``,
``all_registers`` and the like), with no variables, expressions, control
flow or ``source``. The port budgets of section 3 appear with the reference
register's arrival at that corner added. An input delay gets the late
arrival for setup and the early one for hold, and an output delay loses the
early arrival for setup and the late one for hold. A file must therefore be
read at its own corner only. ``make handoff`` refuses a file that holds any
Tcl construct, and reads each file at its corner beside the netlist and the
Liberty files alone, where it must read without a warning. The arrivals of
the reference registers in the r19 views are given below.

.. table:: Reference register arrivals in the hand-off constraints (r19)

   =====  =====  ================  ================  ================
   Clock  Mode   SS early, late    TT early, late    FF early, late
                 (ps)              (ps)              (ps)
   =====  =====  ================  ================  ================
   clk    func   217.4, 257.8      168.4, 194.9      140.1, 162.9
   pclk   func   107.6, 126.4      79.1, 93.2        63.9, 74.9
   clk    shift  219.3, 256.0      167.3, 196.1      141.3, 161.8
   =====  =====  ================  ================  ================

The models give the die area of the outline, 414.72 x 106.92 um or
44,341.862 um2, as the cell area, because the SoC counts the block by its
footprint. The model writer gives a smaller area of its own (22,548.080 um2
for r19), which ``make handoff`` replaces with the die area of the final
layout and then checks against the die area of the final DEF.

The models and the constraints differ at ``rst_n`` and ``presetn``. The
constraints treat both resets as asynchronous. They bound the delay from
each pin to the clear pins of its synchronizer to 1,100 ps with no clock
relation, and they check no removal (section 3). The model writer drops
these exceptions, because they end at the clear pins. It models the release
(rising edge) of each reset instead as a synchronous input of its clock,
with a setup and a hold arc, and gives the assertion (falling edge) no arc.
The arcs of the SS model of r19 are given below, at the first table entry
(no slew at either pin) and over the whole table.

.. table:: Reset arcs of the SS model (r19)

   ===========  =====  =====  ================  =================
   Pin          Clock  Arc    First entry (ps)  Table range (ps)
   ===========  =====  =====  ================  =================
   ``rst_n``    clk    setup  -27.9             -46.1 to 34.9
   ``rst_n``    clk    hold   122.6             64.2 to 142.7
   ``presetn``  pclk   setup  32.6              17.7 to 95.2
   ``presetn``  pclk   hold   10.1              -46.5 to 26.4
   ===========  =====  =====  ================  =================

The delay of each reset inside the block was measured with OpenROAD on the
r19 final layout with its hand-off parasitics and the hand-off constraints
of mode ``func`` at SS, to the clear pins of both synchronizer flops. The
release of ``rst_n`` reaches them after at most 211.5 ps and the assertion
after 221.7 ps. For ``presetn`` the figures are 182.2 ps and 200.7 ps, which
leaves at least 878.3 ps of slack against the 1,100 ps bound. The models therefore err on the safe side. They ask the SoC
for a release that is synchronous to the block's clock, with setup and
removal margins the block does not need, and they leave out only the bound
that the block meets by itself. An SoC that releases the resets
asynchronously should set a false path from its reset sources to these
pins, as the constraints do, and the synchronizers then release the resets
on the second edge of their clocks.

The LEF abstract and the three Liberty models are also kept in the
repository under ``views/``. The sign-off configuration holds them equal to
the views that ``make handoff`` rebuilds, so a layout change that alters
them fails sign-off until they are committed again.

11 Spare cells
==============

The layout carries spare cells for a metal-only change, in groups of 14
placed after global placement in proportion to the logic around them, with
none in the box kept out around the solver's sequence ROM, which in r19
spans x 199.1 to 264.5 um and y 39.1 to 104.76 um. Every gate input of a
group is tied to the group's own TIELO and every output is left open, and
the gates, the tie cells and the tie nets are marked don't-touch, so a
change must clear that flag before it takes a spare. The spare flops are SDFHx1 with D tied low, clocked on
``clk`` and with their scan enable on ``scan_en``, and they sit in the scan
chains (section 9).

The library has no 2:1 mux, so an AO22 with one of the group's inverters on
the select stands in for one. Section 11.1 of the PRESTATYN-RANSAC block
specification gives the reasons for the plan. The SoC's netlist checks will
find the open outputs of the spare cells, which are intended. The tables
below are generated by ``flow/spare_table.py`` from the spare report of the
r19 layout and, for the cells that release 2.1 takes (section 13), from the
ECO stage's report of run r22, and are replaced whole when it runs again. Every spare instance
is named ``spare_g<group>_<type>_<n>``, with the group in two digits.

.. Written by flow/spare_table.py SPARES_REPORT --taken ECO_REPORT --update on this file.

.. spare tables begin

The layout holds 686 spare cells in 49 groups. Their types, masters and totals
are given below.

.. table:: Spare cells by type

   =====  ===================  =========  =====  ============  ====
   Type   Master               Per group  Total  Taken in 2.1  Left
   =====  ===================  =========  =====  ============  ====
   tielo  TIELOx1_ASAP7_75t_L          1     49             0    49
   inv    INVx1_ASAP7_75t_R            2     98             7    91
   buf    BUFx2_ASAP7_75t_R            2     98             0    98
   nand2  NAND2x1_ASAP7_75t_R          2     98             0    98
   nor2   NOR2x1_ASAP7_75t_R           2     98             8    90
   aoi22  AOI22x1_ASAP7_75t_R          1     49             0    49
   oai22  OAI22x1_ASAP7_75t_R          1     49             2    47
   ao22   AO22x1_ASAP7_75t_R           1     49             3    46
   sdfh   SDFHx1_ASAP7_75t_R           2     98             3    95
   all                                14    686            23   663
   =====  ===================  =========  =====  ============  ====

Each group is given below by its index, which names its cells, and by the
centre of its two rows.

The column Taken names the cells of each group that release 2.1 uses.

.. table:: Spare cell groups

   =====  =======  ======  =====  ===  ===  =====  ====  =====  =====  ====  ====  ======================================================
   Group  x (um)   y (um)  tielo  inv  buf  nand2  nor2  aoi22  oai22  ao22  sdfh  Taken
   =====  =======  ======  =====  ===  ===  =====  ====  =====  =====  ====  ====  ======================================================
       1   69.309  92.610      1    2    2      2     2      1      1     1     2  none
       2   69.795  73.980      1    2    2      2     2      1      1     1     2  ao22_0 inv_0 nor2_0 nor2_1 oai22_0
       3   71.307  54.540      1    2    2      2     2      1      1     1     2  ao22_0 inv_0 inv_1 nor2_0 nor2_1 oai22_0 sdfh_0 sdfh_1
       4   74.061  31.320      1    2    2      2     2      1      1     1     2  nor2_0
       5   88.425  90.180      1    2    2      2     2      1      1     1     2  none
       6   89.613  33.480      1    2    2      2     2      1      1     1     2  none
       7   89.883  52.650      1    2    2      2     2      1      1     1     2  ao22_0 inv_0 inv_1 nor2_0 nor2_1
       8   90.855  73.710      1    2    2      2     2      1      1     1     2  inv_0 nor2_0 sdfh_0
       9   91.125  13.770      1    2    2      2     2      1      1     1     2  none
      10  109.539  12.960      1    2    2      2     2      1      1     1     2  none
      11  109.863  32.940      1    2    2      2     2      1      1     1     2  none
      12  109.971  74.250      1    2    2      2     2      1      1     1     2  none
      13  110.187  89.640      1    2    2      2     2      1      1     1     2  none
      14  110.457  53.460      1    2    2      2     2      1      1     1     2  none
      15  130.221  12.690      1    2    2      2     2      1      1     1     2  none
      16  130.221  91.800      1    2    2      2     2      1      1     1     2  none
      17  130.221  73.710      1    2    2      2     2      1      1     1     2  none
      18  130.221  32.940      1    2    2      2     2      1      1     1     2  none
      19  130.221  59.130      1    2    2      2     2      1      1     1     2  none
      20  130.761  49.140      1    2    2      2     2      1      1     1     2  none
      21  146.205  13.230      1    2    2      2     2      1      1     1     2  none
      22  147.501  73.170      1    2    2      2     2      1      1     1     2  inv_0
      23  148.797  32.940      1    2    2      2     2      1      1     1     2  none
      24  149.013  48.600      1    2    2      2     2      1      1     1     2  none
      25  149.661  58.590      1    2    2      2     2      1      1     1     2  none
      26  166.887  68.310      1    2    2      2     2      1      1     1     2  none
      27  167.535  32.940      1    2    2      2     2      1      1     1     2  none
      28  167.805  48.600      1    2    2      2     2      1      1     1     2  none
      29  167.805  58.860      1    2    2      2     2      1      1     1     2  none
      30  168.453  78.300      1    2    2      2     2      1      1     1     2  none
      31  169.047  89.100      1    2    2      2     2      1      1     1     2  none
      32  169.479  99.360      1    2    2      2     2      1      1     1     2  none
      33  170.559  16.200      1    2    2      2     2      1      1     1     2  none
      34  184.437  72.360      1    2    2      2     2      1      1     1     2  none
      35  184.761  95.850      1    2    2      2     2      1      1     1     2  none
      36  186.327  52.650      1    2    2      2     2      1      1     1     2  none
      37  188.811  34.290      1    2    2      2     2      1      1     1     2  none
      38  190.755  14.850      1    2    2      2     2      1      1     1     2  none
      39  206.847  12.690      1    2    2      2     2      1      1     1     2  none
      40  207.225  31.590      1    2    2      2     2      1      1     1     2  none
      41  224.073  14.580      1    2    2      2     2      1      1     1     2  none
      42  226.611  31.050      1    2    2      2     2      1      1     1     2  none
      43  244.269  30.240      1    2    2      2     2      1      1     1     2  none
      44  246.105  15.120      1    2    2      2     2      1      1     1     2  none
      45  263.115  28.080      1    2    2      2     2      1      1     1     2  none
      46  265.383  13.770      1    2    2      2     2      1      1     1     2  none
      47  271.593  95.850      1    2    2      2     2      1      1     1     2  none
      48  280.179  93.960      1    2    2      2     2      1      1     1     2  none
      49  306.153  52.920      1    2    2      2     2      1      1     1     2  none
   =====  =======  ======  =====  ===  ===  =====  ====  =====  =====  ====  ====  ======================================================

.. spare tables end

12 Release 2.0
==============

Release 2.0 is the layout of revision B, built from the sources that hold
the function of release 1.2, the pose-failed interrupt included. Release
1.2 was made by an ECO on the routed 1.1 layout, whose machinery is retired,
and it remains buildable from the checkout of commit 3fc359e. What
integration receives new with release 2.0 is given below, from the views of
run r19 against those of release 1.2.

.. table:: Release 2.0 against 1.2

   ===================================  ====================================================================
   View                                 Change
   ===================================  ====================================================================
   netlist, GDS                         a new placement and routing of the same function, with the
                                        inlier-list macros at the west core edge and the spare cells
   SPEF                                 extracted again from the new layout
   Liberty models                       every arc measured again on the new layout (section 10)
   plain constraints                    the same budgets, with the reference registers' arrivals of r19
                                        (section 10)
   scan chains                          new order and lengths, spare flops included (section 9)
   spare cells                          new, with the table of groups in section 11
   LEF abstract                         none, equal to release 1.2 in its size, every pin and every
                                        obstruction
   ===================================  ====================================================================

The LEF abstract does not change although the macros moved, because it
closes M1 to M7 over the whole die and shows only the straps on M8. The
pins, the pin order, the outline, the port budgets, the clocks with their
periods and entry points, and the resets are unchanged. The APB behaviour is
that of release 1.2, whose pose-failed interrupt (IRQ_STATUS[1] and
IRQ_ENABLE[1], VERSION 0x000101) section 4 of the interface specification
gives. The mean clock arrivals move with the new clock tree (section 4). At
SS the mean of ``clk`` is 2.0 ps later and that of ``pclk`` 32.0 ps earlier
than in release 1.1 (r08), so the SoC must balance its trees against those
of r19. A SoC that placed and routed the 1.1 or 1.2 abstract keeps its
floorplan and routing unchanged, and takes the 2.0 netlist, models,
constraints, parasitics, chain file and GDS.

13 Release 2.1
==============

Release 2.1 is a metal-only change on the release 2.0 layout. It adds the
refine-stopped interrupt: IRQ_STATUS[2] is set when a pose is sent with
``refine_stopped`` in its status word, IRQ_ENABLE[2] lets it drive ``irq``,
and VERSION reads 0x00010220. Section 4.3 of the interface specification
gives the cycles in which a pose sets bits 0 to 2 and which clear cycle the
set wins over. Software must write reserved bits as 0 and may enable bit 2
only when VERSION[31:8] is 0x000102 or more. A release 2.0 driver that
writes 0xFFFFFFFF to IRQ_ENABLE would otherwise see ``irq`` held at 1 after
the first pose with ``refine_stopped`` until it clears bit 2. Every other
register, the pins and all port budgets are those of release 2.0.

The base layers are those of release 2.0: every cell, fill included, in its
place, with its master. The change takes 23 spare cells (section 11) and
connects them in the metal layers, and only the 45 nets whose pins changed
are routed again. The masks that differ from release 2.0, from a
layer-by-layer comparison of the two GDS files of run r22, are given below.

.. table:: Masks of release 2.1 against 2.0 (r22)

   =====================================  ===================================================
   Layers                                 Release 2.1
   =====================================  ===================================================
   wells, diffusion, gate, V0, M1         unchanged (M1 holds 20 more shapes, the lower
                                          enclosures of new V1 cuts, each inside a cell pin,
                                          and its merged geometry is that of 2.0)
   V1, M2, V2, M3, V3, M4, V4, M5, V5,    changed, between x 42.3 and 149.1 um and y 31.1
   M6, V6, M7                             and 81.0 um
   V7, M8, V8, M9, pins and labels        unchanged
   =====================================  ===================================================

What integration receives new with release 2.1 is given below, from the
views of run r22, which builds both releases and whose 2.0 layout is byte
for byte that of r19.

.. table:: Release 2.1 against 2.0

   ===================================  ====================================================================
   View                                 Change
   ===================================  ====================================================================
   netlist, GDS                         23 spare cells connected, 45 nets routed again; no cell added,
                                        removed, moved or resized
   SPEF                                 extracted again; 682 um more wire (743,054 um)
   Liberty models                       measured again; most values move by less than 0.5 ps, none by
                                        more than 6 ps
   plain constraints                    the same budgets and reference registers
   scan chains                          unchanged, the same order and lengths (965 to 968 flops)
   spare cells                          23 taken, 663 left, marked in the tables of section 11
   LEF abstract                         none, byte for byte that of release 2.0
   ===================================  ====================================================================

The change reads the status bit of the sent beat from the net of
``pose_data[52]``, after its output buffer, so the load that the SoC puts on
that output also loads the event logic. The output leaves 3.2 ps later at
SS than in release 2.0, and no other output moves by more than 1 ps. The
three spare flops that the change takes stay in their scan chains,
clocked as before, so the chain file and the test program of release 2.0
hold. A SoC that integrated release 2.0 keeps its floorplan and routing,
and takes the 2.1 netlist, models, parasitics and GDS, whose base layers
are those it has.
