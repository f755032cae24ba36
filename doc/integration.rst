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
(1.000 ns), an APB clock ``pclk`` (5 ns), 20 SRAM macros and 12 scan chains.
It is a 4:1 strip placed between the feature matcher to the north and the
sensor-fusion block to the south. The outline was fixed at RTL freeze, as
derived in section 6 of the PRESTATYN-RANSAC block specification, and it never
grows: the sign-off limits hold the die area at or below 44,342 um2. The
block is placed in orientation N, and every coordinate in this document is
counted from the lower left corner of the die.

This document describes release 3.4, the 1 GHz speed grade of release 3.1
with the P3P program of the solver repaired a third time. Release 3.1
recovered the logic power by register clock gating, enables for power in the
FMA and threshold-voltage recovery. The VERSION, clocks, modes, outline, pins
and pin order of release 3.4 are those of releases 3.0 to 3.3. It is built
from commit c0987a2, which holds its hand-off views. Those views come from
the final layout of that commit, after the ECO stage, as the release build of
run r41 makes it from an empty build folder, and every figure in this
document comes from that layout unless a sentence names another run.
Releases 2.0 and 2.1 time ``clk`` at 1.111 ns and remain the 900 MHz part.
Section 15 gives what changes for the SoC against release 3.3, section 14
what release 3.3 changed against release 3.2, section 13 what release 3.2
changed against release 3.1, and section 12 what release 3.1 changed against
release 3.0. The outline and the cells of r41 are given below.

.. table:: Outline and cells (r41)

   ===========================  =============================================
   Item                         Value
   ===========================  =============================================
   die                          414.72 x 106.92 um (0, 0 to 414.72, 106.92)
   core                         410.40 x 102.60 um (2.16, 2.16 to 412.56, 104.76)
   margin, die edge to core     2.16 um on every side
   function cells               69,311 placed, 10,699.4 um2
   spare cells                  616 placed, 78.3 um2 (section 11)
   tap cells                    2,730, 79.6 um2
   utilization of the core      54.9%, macros, tap cells and spare cells included
   ===========================  =============================================

The hypothesis and correspondence macros sit at both ends of the strip,
flush with the north and south core edges. The inlier-list macros stand
against the west core edge behind the hypothesis macros, with their pins
facing east. The logic fills the middle, from the clock, reset and APB
crossing logic in the band between the hypothesis macros to the scoring and
load logic in the east. The placement of the macros in the r41 final DEF,
with the soft placement blockage in front of the hypothesis pin faces, is
given below. The macros stand where they stood in releases 2.0 to 3.3, and
the blockage is 2 um wider than in those releases.

.. table:: Macro placement (r41)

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
   hypothesis pin field strip  soft placement      1      51.61 to 61.61    2.16 to 104.76 (the whole     none
                               blockage                                     core height)
   ==========================  ==================  =====  ================  ============================  ===============

The channels between macros that are narrower than 14 um (7.84 um between
the list and hypothesis macros, 6.48 um inside each correspondence bank)
carry placement blockages and hold only routing. A placement region keeps
the clock entry, the test clock mux, the reset synchronizers and the APB
crossing in the band between the two hypothesis macros (y 48.96 to
57.936 um). A second region keeps the 384 gates that first read the
correspondence macros' read data in the band between the two bank rows
(x 286.32 to 412.56 um, y 44.16 to 62.736 um), where every bank's pin
channel opens, so the north banks' read data does not cross the south row.

The strip in front of the hypothesis pin faces, 10 um wide over the whole
core height and the band included, is a soft placement blockage. It is
meant to keep the read mux of the two macros and the hold buffers of their
shared write data off the pins' escape routes and off the vertical tracks
that join the two faces, as section 6 of the PRESTATYN-RANSAC block
specification gives. Because the blockage is soft, the tap and end cells of
its rows stand in it. In the r41 final DEF, 511 hold cells and buffers and
275 other cells also stand at least partly in it.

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
floorplan. Releases 3.0 to 3.4 do not change the pins, the pin order or
the outline of releases 1.1 to 2.1, and the LEF abstract of release 3.4 is
byte for byte that of releases 2.0, 3.0, 3.1, 3.2 and 3.3. Each bus runs in
bit order, bit 0 at the west or south end, with its handshake at the west or
south end of the bus, at a pitch of 0.384 um (eight tracks). The
specification's floorplan section gives the reasons for each group's place.

The pin tables below are generated by ``flow/pin_table.py`` from the pin
shapes of the r41 final DEF, and are replaced whole when it runs again. They
are the same as those of releases 1.1 to 3.3, and the pin check passes on
all 266 pins of r41. Positions are the centres of the pin shapes along
their edge. The exact shape of every bit is in the LEF abstract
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
over all registers of that clock. The constraints pick it with a procedure of
the sign-off command (``at_mean_arrival``). It averages the early and late
arrival at each register clock pin of the clock, leaves out the SRAM macros
and the clock gates, and takes the mean at each corner. It then names the
register whose largest deviation from the mean, over the corners, is the
smallest. Before the clock tree is built it names none, and the budgets
count from the ideal clock edge. The mean arrivals of r41 are given in
section 4. The hand-off constraints of section 10 carry every port delay
with the reference register's arrival at their corner already added.

An input budget is the latest arrival at the pin after the clock edge at the
reference. An output budget is the time left outside the block, from the pin
to the setup of the capturing register, before the next clock edge at the
reference. Every minimum delay is 0 ps, so the outputs change no earlier
than the clock edge at the reference, and the inputs must not either. Both
modes use a clock uncertainty of 35 ps for setup and 8 ps for hold.

The budgets of mode ``func`` are given below. They are those of releases
2.0 to 3.3, in picoseconds.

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
asynchronous and are bounded to 965 ps from the pin to the clear pins of
their synchronizers, with no removal check, because the synchronizers
release them. ``clk`` and ``pclk`` are asynchronous to each other, so the
SoC need not balance them. Every path between them is bounded to 965 ps as
well, the bound of section 2.1 of the PRESTATYN-RANSAC block specification
(releases up to 3.0 used 1,100 ps). On the r41 final layout the crossing
path check (``make crossing-paths``) finds the worst crossing path, from the
core reset synchronizer into the first stage of its APB-side synchronizer,
with 473.5 ps of slack at SS, and the worst reset path, from ``rst_n``, with
685.7 ps. At FF the slacks are 716.4 ps and 836.0 ps.

Because the budgets did not change with the period, the part of each
``clk`` port path inside the block is 111 ps shorter than at 1.111 ns. Of
the 1,000 ps cycle, a path from ``corr_*`` or to ``corr_ready`` has 550 ps
inside the block, a path from ``pose_ready`` or to ``pose_*`` 500 ps, and a
path to ``irq`` 450 ps. The APB budgets on ``pclk`` are unaffected. The
worst slack of each ``clk`` interface is given below. It was measured by
the port path check (``make port-paths``) on the r41 final layout with the
parasitics of the flow's own extraction and the constraints of mode
``func``, derates and uncertainty included.

.. table:: Worst slack of the port paths, mode func (r41, port path check)

   ==========================  =====  ==========  ===========  ==========  ==========  ==========  ==========
   Ports                       Pins   Budget      Inside the   Setup SS    Hold SS     Setup FF    Hold FF
                                      (ps)        block (ps)   (ps)        (ps)        (ps)        (ps)
   ==========================  =====  ==========  ===========  ==========  ==========  ==========  ==========
   ``corr_last``,              81     450 in      550          +119.1      +104.8      +315.7      +36.1
   ``corr_data``
   ``corr_valid``              1      450 in      550          +73.5       +126.1      +294.1      +51.1
   ``corr_ready``              1      450 out     550          +77.5       +185.8      +282.1      +88.2
   ``pose_last``,              65     500 out     500          +131.2      +151.9      +309.7      +70.9
   ``pose_data``
   ``pose_valid``              1      500 out     500          +156.4      +244.6      +301.5      +122.3
   ``pose_ready``              1      500 in      500          +43.3       +142.4      +255.0      +50.1
   ==========================  =====  ==========  ===========  ==========  ==========  ==========  ==========

The worst setup path of the ports runs from ``pose_ready`` into the enable
of a clock gate of the pose output unit's beat registers. The outputs
``corr_ready`` and ``pose_valid`` are timed from the core reset synchronizer
at both corners. The worst hold slack is that of the correspondence inputs
at FF. The setup slack at SS is smaller than in release 3.0, because the
threshold-voltage recovery of the ECO stage may slow any path down to its
margin of 30 ps (section 4).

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
one footprint. The ECO stage (``make eco``) then trims, in the same way, any
SRAM that is more than 4 ps off its aim on the routed parasitics. A clock
left more than 8 ps early with its buffers already RVT cells gets a delay
buffer (``BUFx2_ASAP7_75t_R``) on the wire to its near buffer, and only the
nets of that buffer are routed again. In r41 the stage trimmed eight: the
256x32 macros of banks 0, 4, 5 and 7, the 256x64 macros of banks 3 and 7,
and both inlier lists. Two clocks were left more than 8 ps early with RVT
buffers, the 256x32 and 256x64 macros of bank 6 (12.0 and 8.5 ps). Each got
a delay buffer, and the stage routed their four nets again. After the delays
no SRAM clock is more than 4.0 ps late at SS in the stage's report. Two stay
more than 4 ps early, the 256x32 macro of bank 2 (5.1 ps) and the 256x64
macro of bank 5 (4.4 ps), which the trim left on the cells they had.
``pclk`` reaches the APB registers through the test clock mux in the west
band.

Synthesis infers 1,087 clock gates of the kit's ``ICGx1_ASAP7_75t_R`` for
the register groups of at least 8 bits that share an enable, as section 14
of the PRESTATYN-RANSAC block specification gives, and the four unit gates
remain. Each gate is a sink of the tree, with its registers behind it. The
SRAM clock pins, the SRAM interface registers and the registers of the APB
crossing are not gated. An inferred gate opens whenever its registers load,
a synchronous reset included, and every gate is open while ``scan_en`` is 1.

The flow repairs hold at FF in both modes from one database, with the kit's
hold cells (HB1 to HB4) as well as buffers. After the tree is built it
repairs mode ``func``, then makes one pass with ``test_mode`` at 1 and every
input timed on ``clk``, which repairs the paths of mode ``shift``, those
from the APB inputs into the crossing's registers included. Since release
3.4 that pass repairs the APB inputs against 10 ps more, as if the tester
drove them 10 ps early, and puts a ``BUFx2_ASAP7_75t_R`` after every output
port that it leaves on a hold cell, to keep the port's slew within its
limit. In r41 that gave 39 such buffers, on ``pose_last`` and 38 bits of
``pose_data``. The ECO stage adds no hold cell. In r41 the netlist holds
4,896 hold cells and buffers on 331.5 um2, 3.10% of the function's cell
area, the output port buffers not counted. Of these, 3,461 are hold cells
(2,767 HB1, 395 HB2, 219 HB3 and 80 HB4) and 1,435 are buffers. With the
hand-off views the worst hold slack at FF is +15.1 ps in mode ``func``, from
a response data register of the register block into the scan input of a held
read data register of the APB crossing, and +6.4 ps in mode ``shift``, from
``apb_paddr[6]`` into the crossing's address register. The sign-off slack
check of run r41 finds the same paths, with +15.1 ps and +6.3 ps.

After hold repair and the SRAM trim, the ECO stage moves data-path cells in
place to a higher threshold voltage of the same footprint, from SLVT to LVT
and from LVT to RVT, wherever the worst setup path through a cell keeps
30 ps at SS. A move is undone where setup or hold falls under the stage's
margins in mode ``func`` or ``shift``. The clock network, the registers, the
clock gates, the spare cells and every don't-touch cell stay as built. In
r41 the stage moved 8,543 cells, and the worst setup slack at SS in its own
timing went from +63.4 ps to +30.1 ps.

The mean arrival of each clock at its registers is the figure that the SoC's
tree must balance against. Its value in r41, as the hand-off clock report
gives it, is given below. The SRAM clock pins and the clock gates are not
part of this mean.

.. table:: Mean clock arrival at the registers (r41, hand-off clock report)

   =====  =====  ========  ========  ========
   Clock  Mode   SS (ps)   TT (ps)   FF (ps)
   =====  =====  ========  ========  ========
   clk    func   273.2     205.8     169.7
   clk    shift  273.2     205.9     169.8
   pclk   func   120.0     88.0      70.7
   =====  =====  ========  ========  ========

The mean arrival of ``clk`` at SS is 30.4 ps later than in release 3.0
(242.8 ps), because since release 3.1 most registers stand behind a clock
gate. The port registers of ``clk`` lie within 21.2 ps of the mean arrival
at SS in mode ``func``, as the sign-off clocks check of run r41 measured.
The port budgets of section 3 hold as written when the SoC clocks the
neighbours' interface registers at the block's mean arrival. The SoC's trees
must therefore reach the ``clk`` and ``pclk`` pins earlier than those
registers by the figures above. The hand-off constraints carry the mean
resolved to numbers (section 10).

Every SRAM clock arrives within the specification's 80 ps of its interface
registers. The widest window is 28.0 ps at SS and 21.3 ps at FF, both at
the 256x64 macro of bank 2. At SS every SRAM clock arrives ahead of its
latest interface register, by 17.9 ps or more. At FF the clock of the
256x32 macro of bank 3 arrives 1.6 ps after its latest interface register,
one that captures its read data, and every other SRAM clock arrives ahead of
its latest one by 2.1 ps or more. The figures come from the SRAM clock check
of the hand-off clock report.

The spread of the whole tree, the 20 SRAM clock pins included, is given
below against the specification's limits of 350 ps of insertion and 80 ps of
skew. It comes from the project's clock tree check on the r41 final layout
with the hand-off parasitics, across 11,981 clock sinks, as the hand-off
clock report gives it. At SS the latest sink is a read data register of the
hypothesis store and the earliest the clock pin of inlier list 0. At FF the
latest sink is the clock pin of the 256x32 macro of bank 3 and the earliest
a register of the solver's FMA. The figures are estimates, because the SRAM
clock pin load comes from the kit's typical-only abstract views.

.. table:: Clock tree of clk with the SRAM pins (r41, tree check, estimate)

   ======  ================  ==================  =========
   Corner  Latest sink (ps)  Earliest sink (ps)  Skew (ps)
   ======  ================  ==================  =========
   SS      321.3             285.2               36.1
   FF      201.1             171.2               29.9
   ======  ================  ==================  =========

The same check on the r41 final layout with the parasitics of the flow's
own extraction (``make clock-check``), as ``make signoff`` runs it after the
sign-off command, gives 319.7 ps of insertion and 38.2 ps of skew at SS, and
198.5 ps and 28.8 ps at FF.

5 Resets
========

Both resets are asynchronous and active low. ``rst_n`` resets the ``clk``
domain and ``presetn`` the APB side on ``pclk``. Each passes a two-flop
synchronizer that asserts at once and releases on the second edge of its own
clock. Every other register resets synchronously from the synchronized reset,
and the clock gates pass the edges that reset their registers, as section 2
of the PRESTATYN-RANSAC block specification gives. Both clocks must
therefore run while a reset is held.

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
The grid, the M8 straps and the M9 pins are those of releases 2.0 to 3.0.
The SoC must connect every M9 shape of each net, because the drop analysis
assumes an ideal supply at all of them.

The specification's static IR drop limit is 3%. The drop and the power of
release 3.4 are measured by the sign-off drop and power checks of run r41,
the release build of commit c0987a2. They are estimates, because the SRAM
power comes from the kit's abstract views and an assumed figure per
instance. The block's own drop adds to the SoC's drop up to the M9 pins, so
where the SoC keeps the 3% for the whole path to the cells, its grid may
drop at the block's pins only what the block's own drop leaves of the 3%,
0.70% with the figures below.

.. table:: Drop and power (sign-off ir and power of run r41, estimate)

   ==========================  ==========================================================
   Figure                      Value
   ==========================  ==========================================================
   static drop, VSS            2.30% (16.1 mV) at 357.80, 83.52, in the bank 2 256x64 SRAM
   static drop, VDD            2.26% (15.8 mV) at 326.24, 23.33, in the bank 5 256x64 SRAM
   power on the workload, TT   113.0 mW, of which 99.4 mW in the SRAMs, glitches left out
   ==========================  ==========================================================

The specification's SRAM powers are set for 900 MHz. With them scaled by
1,000/900 (``make drop-scaled`` on the r41 layout, a copy of the sign-off
configuration under the build folder, run through the power and drop
checks) the block draws 117.7 mW and drops 2.42% on VSS and 2.37% on VDD,
at the same two macros. These are estimates too, and leave the SoC's grid
0.58% at the block's pins.

8 Keep-outs and routing layers
==============================

The block's signals are routed on M2 to M7, and M8 and M9 carry its supply
only. The signal wiring per layer of r41, summed over the signal routes of
its final DEF, is given below. The total is 675,534 um. The ECO stage of r41
routed again the four nets of its two SRAM clock delay buffers (section 4),
and the router's own count at the end of that routing agrees to within 1 um
on every layer.

.. table:: Signal wiring per layer (r41, final DEF)

   =====  ================  ====================================
   Layer  Direction         Signal wire (um)
   =====  ================  ====================================
   M2     horizontal        86,356
   M3     vertical          157,237
   M4     horizontal        138,004
   M5     vertical          111,221
   M6     horizontal        133,519
   M7     vertical          49,197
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
12 chains of 1,001 to 1,003 flops (12,032 in all), stitched by placement,
from ``scan_in[i]`` to ``scan_out[i]``. The chains hold the 11,944 flops of
the function and the 88 spare flops of section 11, which were spliced into
the shorter chains. The lengths are those of the r41 chain file, traced
through the netlist (section 10). Because the stitching follows placement,
the order of the flops changes with every layout, and the netlist and chain
file of each hand-off give the chains of that layout.

``test_mode`` must be 0 in functional operation, and ``scan_en`` must be 0
whenever ``test_mode`` is 0. For test, the tester holds ``test_mode`` at 1
throughout. The test clock mux then feeds ``clk`` to the APB registers, so
every chain shifts on ``clk`` and ``pclk`` is unused. The shift clock is
``clk`` at 10 ns (mode ``shift``). ``scan_en`` is 1 to shift and 0 to
capture, and while it is 1 every clock gate is open. The resets reach the
registers through the bypass and are timed as inputs on ``clk``, and the
tester holds them static while it shifts and captures. The tester's budgets
are those of mode ``shift`` in section 3.

In r41 ``scan_en`` reaches its 13,123 loads, the scan-enable pins of the
12,032 flops and the test enables of the 1,091 clock gates, through a
planned tree of 1,213 buffers, built after global placement and kept from
later repair. Every load is eight buffers from the pin. ``test_mode`` has a
tree of the same kind. The delays below were measured with OpenROAD on the
r41 final layout with its hand-off parasitics and the hand-off constraints
of mode ``shift`` at each corner, with their on-chip variation derates,
from the pin to the earliest and the latest load.

.. table:: Insertion delay of scan_en (r41, mode shift)

   ======  ===================  =================
   Corner  Earliest load (ps)   Latest load (ps)
   ======  ===================  =================
   SS      304.7                433.1
   TT      217.4                313.1
   FF      167.9                245.3
   ======  ===================  =================

The shift constraints time this delay inside the block, so the tester's
budget for ``scan_en`` is the 2,000 ps of section 3 at the pin. The worst
slew at a ``scan_en`` load in r41 is 79.8 ps at SS, at the test enable of
an inferred clock gate, against the 320 ps slew limit of sign-off.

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
the reference registers in the r41 views are given below.

.. table:: Reference register arrivals in the hand-off constraints (r41)

   =====  =====  ================  ================  ================
   Clock  Mode   SS early, late    TT early, late    FF early, late
                 (ps)              (ps)              (ps)
   =====  =====  ================  ================  ================
   clk    func   246.9, 299.5      187.1, 224.5      156.1, 183.2
   pclk   func   110.0, 129.9      80.9, 95.1        65.1, 76.2
   clk    shift  248.7, 297.7      188.4, 223.4      156.4, 183.1
   =====  =====  ================  ================  ================

The models give the die area of the outline, 414.72 x 106.92 um or
44,341.862 um2, as the cell area, because the SoC counts the block by its
footprint. The model writer gives a smaller area of its own (22,756.092 um2
for r41), which ``make handoff`` replaces with the die area of the final
layout and then checks against the die area of the final DEF.

The models and the constraints differ at ``rst_n`` and ``presetn``. The
constraints treat both resets as asynchronous. They bound the delay from
each pin to the clear pins of its synchronizer to 965 ps with no clock
relation, and they check no removal (section 3). The model writer drops
these exceptions, because they end at the clear pins. It models the release
(rising edge) of each reset instead as a synchronous input of its clock,
with a setup and a hold arc, and gives the assertion (falling edge) no arc.
The arcs of the SS model of r41 are given below, at the first table entry
(no slew at either pin) and over the whole table.

.. table:: Reset arcs of the SS model (r41)

   ===========  =====  =====  ================  =================
   Pin          Clock  Arc    First entry (ps)  Table range (ps)
   ===========  =====  =====  ================  =================
   ``rst_n``    clk    setup  25.1              6.8 to 88.9
   ``rst_n``    clk    hold   87.1              29.4 to 107.2
   ``presetn``  pclk   setup  99.1              83.3 to 161.5
   ``presetn``  pclk   hold   -38.4             -94.9 to -21.1
   ===========  =====  =====  ================  =================

The delay of each reset inside the block was measured with OpenROAD on the
r41 final layout with its hand-off parasitics and the hand-off constraints
of mode ``func`` at SS, to the clear pins of both synchronizer flops. The
release of ``rst_n`` reaches them after at most 291.3 ps and the assertion
after 333.3 ps. For ``presetn`` the figures are 245.7 ps and 267.7 ps, so
every edge arrives at least 631.7 ps inside the 965 ps bound. The models
therefore err on the safe side. They ask the SoC for a release that is
synchronous to the block's clock, with setup and removal margins the block
does not need, and they leave out only the bound that the block meets by
itself. An SoC that releases the resets
asynchronously should set a false path from its reset sources to these
pins, as the constraints do, and the synchronizers then release the resets
on the second edge of their clocks.

The LEF abstract and the three Liberty models of release 3.4 are also kept
in the repository under ``views/3.4/``, beside those of releases 3.3, 3.2,
3.1 and 3.0 under ``views/3.3/``, ``views/3.2/``, ``views/3.1/`` and
``views/3.0/``. The sign-off configuration holds them equal to the views
that ``make handoff`` rebuilds, so a layout change that alters them fails
sign-off until they are committed again.

11 Spare cells
==============

The layout carries spare cells for a metal-only change, in groups of 14
placed after global placement in proportion to the logic around them, with
none in the box kept out around the solver's sequence ROM, which in r41
spans x 188.2 to 277.5 um and y 31.7 to 104.76 um. Every gate input of a
group is tied to the group's own TIELO and every gate output is left open,
and the gates, the tie cells and the tie nets are marked don't-touch, so a
change must clear that flag before it takes a spare. The spare flops are
SDFHx1 with D tied low, clocked on ``clk`` and with their scan enable on
``scan_en``, and they sit in the scan chains (section 9). The plan gives
about 1% of the logic cells, so the number of groups follows the cell count.
In r41 it gives 44 groups for the 62,293 logic cells at global placement
(57,728 synthesized cells). Release 3.3 had 44 groups for 61,592 logic
cells, release 3.2 had 43 for 60,545, release 3.1 had 42 for 58,682, and
release 3.0 had 52, because there the enable multiplexers that the clock
gates replaced still stood (65,882 synthesized cells). None of the 616 spare
cells is taken.

The library has no 2:1 mux, so an AO22 with one of the group's inverters on
the select stands in for one. Section 11.1 of the PRESTATYN-RANSAC block
specification gives the reasons for the plan. The SoC's netlist checks will
find the open outputs of the spare cells, which are intended. The tables
below are generated by ``flow/spare_table.py`` from the spare report of the
r41 layout, and are replaced whole when it runs again. The place of every
group in the report agrees with its fixed cells in the r41 final DEF. Every
spare instance is named ``spare_g<group>_<type>_<n>``, with the group in two
digits.

.. Written by flow/spare_table.py SPARES_REPORT --update on this file.

.. spare tables begin

The layout holds 616 spare cells in 44 groups. Their types, masters and totals
are given below.

.. table:: Spare cells by type

   =====  ===================  =========  =====
   Type   Master               Per group  Total
   =====  ===================  =========  =====
   tielo  TIELOx1_ASAP7_75t_L          1     44
   inv    INVx1_ASAP7_75t_R            2     88
   buf    BUFx2_ASAP7_75t_R            2     88
   nand2  NAND2x1_ASAP7_75t_R          2     88
   nor2   NOR2x1_ASAP7_75t_R           2     88
   aoi22  AOI22x1_ASAP7_75t_R          1     44
   oai22  OAI22x1_ASAP7_75t_R          1     44
   ao22   AO22x1_ASAP7_75t_R           1     44
   sdfh   SDFHx1_ASAP7_75t_R           2     88
   all                                14    616
   =====  ===================  =========  =====

Each group is given below by its index, which names its cells, and by the
centre of its two rows.

.. table:: Spare cell groups

   =====  =======  ======  =====  ===  ===  =====  ====  =====  =====  ====  ====
   Group  x (um)   y (um)  tielo  inv  buf  nand2  nor2  aoi22  oai22  ao22  sdfh
   =====  =======  ======  =====  ===  ===  =====  ====  =====  =====  ====  ====
       1   66.825  14.310      1    2    2      2     2      1      1     1     2
       2   71.091  52.650      1    2    2      2     2      1      1     1     2
       3   74.439  74.520      1    2    2      2     2      1      1     1     2
       4   75.195  34.830      1    2    2      2     2      1      1     1     2
       5   89.073  53.730      1    2    2      2     2      1      1     1     2
       6   89.181  32.670      1    2    2      2     2      1      1     1     2
       7   89.991  74.250      1    2    2      2     2      1      1     1     2
       8   90.477  93.960      1    2    2      2     2      1      1     1     2
       9  109.323  34.020      1    2    2      2     2      1      1     1     2
      10  109.377  53.190      1    2    2      2     2      1      1     1     2
      11  109.647  73.710      1    2    2      2     2      1      1     1     2
      12  110.673  93.960      1    2    2      2     2      1      1     1     2
      13  112.131  15.660      1    2    2      2     2      1      1     1     2
      14  126.819  32.940      1    2    2      2     2      1      1     1     2
      15  128.655  55.350      1    2    2      2     2      1      1     1     2
      16  130.221  93.150      1    2    2      2     2      1      1     1     2
      17  130.221  73.170      1    2    2      2     2      1      1     1     2
      18  130.221  12.150      1    2    2      2     2      1      1     1     2
      19  147.177  53.190      1    2    2      2     2      1      1     1     2
      20  148.041  73.710      1    2    2      2     2      1      1     1     2
      21  148.095  27.270      1    2    2      2     2      1      1     1     2
      22  148.581   7.290      1    2    2      2     2      1      1     1     2
      23  148.743  37.260      1    2    2      2     2      1      1     1     2
      24  148.797  17.550      1    2    2      2     2      1      1     1     2
      25  149.229  93.690      1    2    2      2     2      1      1     1     2
      26  167.427  74.790      1    2    2      2     2      1      1     1     2
      27  167.481  16.740      1    2    2      2     2      1      1     1     2
      28  168.129  38.880      1    2    2      2     2      1      1     1     2
      29  168.237   7.020      1    2    2      2     2      1      1     1     2
      30  168.615  93.150      1    2    2      2     2      1      1     1     2
      31  168.885  48.060      1    2    2      2     2      1      1     1     2
      32  169.155  58.590      1    2    2      2     2      1      1     1     2
      33  169.587  28.620      1    2    2      2     2      1      1     1     2
      34  181.845  91.530      1    2    2      2     2      1      1     1     2
      35  182.007  53.730      1    2    2      2     2      1      1     1     2
      36  184.059  74.520      1    2    2      2     2      1      1     1     2
      37  185.139  30.240      1    2    2      2     2      1      1     1     2
      38  191.079  12.960      1    2    2      2     2      1      1     1     2
      39  207.549  17.010      1    2    2      2     2      1      1     1     2
      40  208.413   7.290      1    2    2      2     2      1      1     1     2
      41  209.061  27.000      1    2    2      2     2      1      1     1     2
      42  222.777  13.770      1    2    2      2     2      1      1     1     2
      43  225.099  27.270      1    2    2      2     2      1      1     1     2
      44  280.395  97.200      1    2    2      2     2      1      1     1     2
   =====  =======  ======  =====  ===  ===  =====  ====  =====  =====  ====  ====

.. spare tables end

12 Release 3.1
==============

Release 3.1 is a new layout of the block at 1 GHz that recovers logic power
by register clock gating, enables for power in the FMA and
threshold-voltage recovery, as section 14 of the PRESTATYN-RANSAC block
specification gives. The function, VERSION, the clocks, the modes, the
outline, the pins and the pin order are those of release 3.0. What
integration receives new with release 3.1 is given below, from the views of
run r33 against those of release 3.0 (run r28).

.. table:: Release 3.1 against 3.0

   ===================================  ====================================================================
   View                                 Change
   ===================================  ====================================================================
   netlist, GDS                         a new placement and routing with 1,087 inferred clock gates,
                                        8,412 cells moved to a higher threshold voltage and 588 spare
                                        cells, none of them taken
   SPEF                                 extracted again from the new layout
   Liberty models                       every arc measured again on the new layout, the same pins and
                                        cell area (section 10)
   plain constraints                    the same budgets, with the reference registers' arrivals of r33
                                        and the crossing and reset bound of 965 ps (sections 3 and 10)
   scan chains                          new order and lengths, 1,000 to 1,003 flops
   spare cells                          588 in 42 groups, all free
   LEF abstract                         none, byte for byte that of releases 2.0 and 3.0
   ===================================  ====================================================================

Nothing changes at the pins, in the outline or in the port budgets, so a SoC
that placed and routed the abstract of release 3.0 keeps its floorplan, its
routing and its budgets. It takes the netlist, the models, the constraints,
the parasitics, the chain file and the GDS of release 3.1. The clocks enter
at the same pins with the same periods, and the resets are unchanged. The
hand-off constraints bound the crossing and reset paths to 965 ps, where
those of release 3.0 gave 1,100 ps, so an SoC that copies the reset
exceptions into its own constraints should take the new bound.

The port path check of r33 gave the worst slack of the ``clk`` interfaces as
+63.0 ps of setup at SS on ``corr_valid`` (+103.1 ps on ``pose_ready`` in
release 3.0) and +28.5 ps of hold at FF on the correspondence inputs
(+24.2 ps). The threshold-voltage recovery may slow a port path down to its
30 ps margin, so the setup slack of the ports is smaller, while the SoC's
share of each path is unchanged.

The clock gates stand between the tree and most registers, so the mean
arrival of ``clk`` moves later and the SoC must balance its tree again. The
clock figures of both releases are
given below, from the hand-off clock reports of r28 and r33.

.. table:: Clock figures of release 3.1 against 3.0

   ====================================  ================  ================
   Figure                                3.0 (r28)         3.1 (r33)
   ====================================  ================  ================
   mean ``clk`` arrival, SS, TT, FF      242.8, 185.1,     267.8, 202.8,
                                         153.9 ps          167.6 ps
   mean ``pclk`` arrival, SS, TT, FF     121.5, 88.9,      121.0, 88.7,
                                         71.2 ps           71.1 ps
   insertion with SRAM pins, SS          291.0 ps          317.1 ps
   skew with SRAM pins, SS and FF        38.1, 35.1 ps     38.7, 27.8 ps
   widest SRAM window, SS and FF         26.9, 31.3 ps     28.0, 24.1 ps
   hold cells and buffers                4,171, 2.57%      4,311, 2.72%
   ====================================  ================  ================

On the workload the block draws 112.7 mW at TT (120.4 mW in release 3.0),
from the sign-off power check of run r33. The SRAM share is
99.4 mW in both releases, so the logic's share falls from 21.0 mW to
13.3 mW, 36% less. The worst static drop stays at 2.30% on VSS and 2.26% on
VDD, at the same SRAMs as in release 3.0. These figures rest on the kit's
abstract, typical-only SRAM views and the specification's assumed SRAM
powers, and are estimates.

The netlist holds the kit's clock gate ``ICGx1_ASAP7_75t_R`` beside its
hold cells ``HB1xp67_ASAP7_75t_R`` to ``HB4xp67_ASAP7_75t_R`` (and
``HB1xp67`` in LVT and SLVT) and buffers. They are standard cells of the
kit's libraries, which the SoC's netlist, timing and physical views must
include. The test enable of every inferred gate is on ``scan_en``, which
in r33 reaches 13,119 loads through eight levels of buffers.

VERSION reads 0x00010220, as in releases 2.1 and 3.0, because the function
is unchanged, and a problem takes as many cycles as in release 3.0. The APB
behaviour, the register map and the interrupts are those of release 3.0.
Software must write reserved bits as 0 and may enable IRQ_ENABLE[2], the
refine-stopped interrupt, only when VERSION[31:8] is 0x000102 or more.

13 Release 3.2
==============

Release 3.2 is release 3.1 with the P3P program of the solver repaired, as
section 15 of the PRESTATYN-RANSAC block specification gives. The chosen
root is now refined and checked, and the regenerated sequence ROM holds the
new programs. The new netlist is placed and routed by the flow of release
3.1, in the same outline and with the same pins. What integration receives
new with release 3.2 is given below, from the views of run r35 against those
of release 3.1 (run r33).

.. table:: Release 3.2 against 3.1

   ===================================  ====================================================================
   View                                 Change
   ===================================  ====================================================================
   netlist, GDS                         a new placement and routing of the new netlist, with 1,087
                                        inferred clock gates as in release 3.1, 11,881 cells moved to a
                                        higher threshold voltage and 602 spare cells, none of them taken
   SPEF                                 extracted again from the new layout
   Liberty models                       every arc measured again on the new layout, the same pins and
                                        cell area (section 10)
   plain constraints                    the same budgets and crossing and reset bound, with the reference
                                        registers' arrivals of r35 (sections 3 and 10)
   scan chains                          new order and lengths, 1,000 to 1,003 flops, 12,030 in all
                                        (section 9)
   spare cells                          602 in 43 groups, all free (section 11)
   LEF abstract                         none, byte for byte that of releases 2.0, 3.0 and 3.1
   ===================================  ====================================================================

Nothing changes at the pins, in the outline, in the port budgets or in the
bound of the crossing and reset paths, so a SoC that placed and routed the
abstract of release 3.1 keeps its floorplan, its routing and its budgets. It
takes the netlist, the models, the constraints, the parasitics, the chain
file and the GDS of release 3.2. The clocks enter at the same pins with the
same periods, and the resets are unchanged.

The worst port path slack is +64.5 ps of setup at SS on ``corr_valid``
(+63.0 ps in release 3.1) and +29.4 ps of hold at FF on the correspondence
inputs (+28.5 ps). The sign-off slack check gives +34.7 ps of setup at SS
(+35.9 ps) and +7.5 ps of hold at FF in mode ``shift`` (+8.3 ps). In the SS
model the setup arc of ``rst_n`` at the first table entry rises from
-27.5 ps to +27.1 ps (section 10), which concerns only an SoC that releases
that reset synchronously.

The mean arrival of ``clk`` moves 1.2 to 1.6 ps later and that of ``pclk``
4.2 to 9.1 ps earlier, so the SoC should balance its trees again against
section 4. The clock figures of both releases are given below, from the
hand-off clock reports of r33 and r35.

.. table:: Clock figures of release 3.2 against 3.1

   ====================================  ================  ================
   Figure                                3.1 (r33)         3.2 (r35)
   ====================================  ================  ================
   mean ``clk`` arrival, SS, TT, FF      267.8, 202.8,     269.4, 204.1,
                                         167.6 ps          168.8 ps
   mean ``pclk`` arrival, SS, TT, FF     121.0, 88.7,      111.9, 82.7,
                                         71.1 ps           66.9 ps
   insertion with SRAM pins, SS          317.1 ps          309.8 ps
   skew with SRAM pins, SS and FF        38.7, 27.8 ps     41.2, 25.3 ps
   widest SRAM window, SS and FF         28.0, 24.1 ps     32.8, 21.5 ps
   hold cells and buffers                4,311, 2.72%      4,190, 2.55%
   ====================================  ================  ================

On the workload the block draws 112.9 mW at TT (112.7 mW in release 3.1),
from the sign-off power check of run r35. The SRAM share is 99.4 mW in both
releases, so the logic's share is 13.5 mW against 13.3 mW. The worst static
drop is 2.30% on VSS and 2.26% on VDD in both releases, at the same SRAMs.
These figures are estimates for the reasons given in section 7.

VERSION reads 0x00010220 as in release 3.1, so software cannot tell the two
releases apart by it. The register map, the interrupts and the APB
behaviour are those of release 3.1. A problem takes more cycles than in
release 3.1 (section 15 gives the current count), and the poses differ from
those of release 3.1 wherever the refined P3P gives a different hypothesis.

14 Release 3.3
==============

Release 3.3 is release 3.2 with a further repair of the P3P program of the
solver, as section 15 of the PRESTATYN-RANSAC block specification gives.
Each line of the degenerate conic is now spanned through its largest
component and met with the gamma term of the conic pencil, and the
regenerated sequence ROM holds the new programs. The new netlist is placed
and routed by the flow of release 3.1, in the same outline and with the same
pins. What integration receives new with release 3.3 is given below, from
the views of run r37 against those of release 3.2 (run r35).

.. table:: Release 3.3 against 3.2

   ===================================  ====================================================================
   View                                 Change
   ===================================  ====================================================================
   netlist, GDS                         a new placement and routing of the new netlist, with 1,087
                                        inferred clock gates as in release 3.1, 7,086 cells moved to a
                                        higher threshold voltage and 616 spare cells, none of them taken
   SPEF                                 extracted again from the new layout
   Liberty models                       every arc measured again on the new layout, the same pins and
                                        cell area (section 10)
   plain constraints                    the same budgets and crossing and reset bound, with the reference
                                        registers' arrivals of r37 (sections 3 and 10)
   scan chains                          new order and lengths, 1,001 to 1,004 flops, 12,032 in all
                                        (section 9)
   spare cells                          616 in 44 groups, all free (section 11)
   LEF abstract                         none, byte for byte that of releases 2.0, 3.0, 3.1 and 3.2
   ===================================  ====================================================================

Nothing changes at the pins, in the outline, in the port budgets or in the
bound of the crossing and reset paths, so a SoC that placed and routed the
abstract of release 3.2 keeps its floorplan, its routing and its budgets. It
takes the netlist, the models, the constraints, the parasitics, the chain
file and the GDS of release 3.3. The clocks enter at the same pins with the
same periods, and the resets are unchanged.

The worst port path slack is +41.3 ps of setup at SS on ``pose_ready``
(+64.5 ps on ``corr_valid`` in release 3.2) and +39.7 ps of hold at FF on
the correspondence inputs (+29.4 ps). The sign-off slack check gives
+36.1 ps of setup at SS (+34.7 ps), +15.6 ps of hold at FF in mode ``func``
(+11.4 ps) and +16.4 ps in mode ``shift`` (+7.5 ps). The worst crossing path
has 453.1 ps of slack against its 965 ps bound at SS (573.9 ps). In the SS
model the arcs of ``rst_n`` at the first table entry move from a setup of
+27.1 ps and a hold of 91.0 ps to -61.6 ps and 147.0 ps (section 10), which
concerns only an SoC that releases that reset synchronously.

The mean arrival of ``clk`` moves 1.5 to 1.8 ps earlier and that of
``pclk`` 3.1 to 8.2 ps later, so the SoC should balance its trees again
against section 4. The clock figures of both releases are given below, from
the hand-off clock reports of r35 and r37.

.. table:: Clock figures of release 3.3 against 3.2

   ====================================  ================  ================
   Figure                                3.2 (r35)         3.3 (r37)
   ====================================  ================  ================
   mean ``clk`` arrival, SS, TT, FF      269.4, 204.1,     267.6, 202.4,
                                         168.8 ps          167.3 ps
   mean ``pclk`` arrival, SS, TT, FF     111.9, 82.7,      120.1, 87.7,
                                         66.9 ps           70.0 ps
   insertion with SRAM pins, SS          309.8 ps          309.4 ps
   skew with SRAM pins, SS and FF        41.2, 25.3 ps     34.9, 27.1 ps
   widest SRAM window, SS and FF         32.8, 21.5 ps     27.8, 24.1 ps
   hold cells and buffers                4,190, 2.55%      4,354, 2.73%
   ====================================  ================  ================

On the workload the block draws 112.9 mW at TT in both releases, from the
sign-off power checks of runs r35 and r37, of which 99.4 mW in the SRAMs and
13.5 mW in the logic. The worst static drop is 2.30% on VSS and 2.26% on VDD
in both releases, at the same SRAMs. These figures are estimates for the
reasons given in section 7.

VERSION reads 0x00010220 as in releases 3.1 and 3.2, so software cannot tell
the three releases apart by it. The register map, the interrupts and the APB
behaviour are those of release 3.1. A problem takes more cycles than in
release 3.2 (section 15 gives the current count), and the poses differ from
those of release 3.2 wherever the repaired P3P gives a different hypothesis.

15 Release 3.4
==============

Release 3.4 is release 3.3 with a third repair of the P3P program of the
solver, as section 15 of the PRESTATYN-RANSAC block specification gives. The
solver now takes the first three points in the order that places the longest
side of their triangle opposite the first point, bounds the start of the
cubic's root and meets each line of the degenerate conic with the member
G - gamma D0 of the pencil. It drops the candidates with a depth under a floor
relative to their depths and chooses among the others by the offset of the
fourth point from its bearing line. The regenerated sequence ROM holds the
new programs. The new netlist is placed and routed by the flow of release
3.1, in the same outline and with the same pins, with two changes. The soft
placement blockage in front of the hypothesis pin faces (section 1) is
10 um wide (8 um in release 3.3). At 8 um, global routing of the new
netlist left gcell edges over capacity where the band between the
hypothesis macros meets the solver, and in r41 none is over. The hold pass
of the test paths repairs the APB inputs against 10 ps more, and it puts a
buffer after each output port that it leaves on a hold cell (section 4).
What integration receives new with release 3.4 is given below, from the
views of run r41 against those of release 3.3 (run r37).

.. table:: Release 3.4 against 3.3

   ===================================  ====================================================================
   View                                 Change
   ===================================  ====================================================================
   netlist, GDS                         a new placement and routing of the new netlist, with 1,087
                                        inferred clock gates as in release 3.1, 8,543 cells moved to a
                                        higher threshold voltage, two SRAM clock delay buffers, 39
                                        output port buffers and 616 spare cells, none of them taken
   SPEF                                 extracted again from the new layout
   Liberty models                       every arc measured again on the new layout, the same pins and
                                        cell area (section 10)
   plain constraints                    the same budgets and crossing and reset bound, with the reference
                                        registers' arrivals of r41 (sections 3 and 10)
   scan chains                          new order and lengths, 1,001 to 1,003 flops, 12,032 in all
                                        (section 9)
   spare cells                          616 in 44 groups at new places, all free (section 11)
   LEF abstract                         none, byte for byte that of releases 2.0, 3.0, 3.1, 3.2 and 3.3
   ===================================  ====================================================================

Nothing changes at the pins, in the outline, in the port budgets or in the
bound of the crossing and reset paths, so a SoC that placed and routed the
abstract of release 3.3 keeps its floorplan, its routing and its budgets. It
takes the netlist, the models, the constraints, the parasitics, the chain
file and the GDS of release 3.4. The clocks enter at the same pins with the
same periods, and the resets are unchanged.

The worst port path slack is +43.3 ps of setup at SS on ``pose_ready``
(+41.3 ps, also on ``pose_ready``, in release 3.3) and +36.1 ps of hold at
FF on the correspondence inputs (+39.7 ps). The sign-off slack check gives
+35.9 ps of setup at SS (+36.1 ps), +15.1 ps of hold at FF in mode ``func``
(+15.6 ps) and +6.3 ps in mode ``shift`` (+16.4 ps), the latter on the APB
address input ``apb_paddr[6]``. The worst crossing path has 473.5 ps of
slack against its 965 ps bound at SS (453.1 ps). In the SS model the arcs
of ``rst_n`` at the first table entry move from a setup of -61.6 ps and a
hold of 147.0 ps to +25.1 ps and 87.1 ps (section 10), which concerns only
an SoC that releases that reset synchronously.

The mean arrival of ``clk`` moves 2.4 to 5.6 ps later, so the SoC should
balance its ``clk`` tree again against section 4. That of ``pclk`` moves by
0.7 ps at most. The clock figures of both releases are given below, from
the hand-off clock reports of r37 and r41. The skew at SS grows to 36.1 ps,
within the specification's 80 ps, and the insertion to 321.3 ps, within its
350 ps.

.. table:: Clock figures of release 3.4 against 3.3

   ====================================  ================  ================
   Figure                                3.3 (r37)         3.4 (r41)
   ====================================  ================  ================
   mean ``clk`` arrival, SS, TT, FF      267.6, 202.4,     273.2, 205.8,
                                         167.3 ps          169.7 ps
   mean ``pclk`` arrival, SS, TT, FF     120.1, 87.7,      120.0, 88.0,
                                         70.0 ps           70.7 ps
   insertion with SRAM pins, SS          309.4 ps          321.3 ps
   skew with SRAM pins, SS and FF        34.9, 27.1 ps     36.1, 29.9 ps
   widest SRAM window, SS and FF         27.8, 24.1 ps     28.0, 21.3 ps
   hold cells and buffers                4,354, 2.73%      4,896, 3.10%
   ====================================  ================  ================

On the workload the block draws 113.0 mW at TT (112.9 mW in release 3.3),
from the sign-off power checks of runs r37 and r41, of which 99.4 mW in the
SRAMs in both releases and 13.6 mW in the logic (13.5 mW). The worst static
drop is 2.30% on VSS and 2.26% on VDD in both releases, at the same SRAMs.
These figures are estimates for the reasons given in section 7.

VERSION reads 0x00010220 as in releases 3.1 to 3.3, so software cannot tell
the four releases apart by it. The register map, the interrupts and the APB
behaviour are those of release 3.1. A problem takes 120,015 cycles (119,663
in release 3.3), and the poses differ from those of release 3.3 wherever the
repaired P3P gives a different hypothesis.
