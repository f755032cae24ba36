..
   ------------------------------------------------------------------
   r08_release11.rst
   Fixed pins, SRAM clock aim and hand-off files of 1.1
   ------------------------------------------------------------------

=====================================================
r08 Fixed pins, SRAM clock aim and plain hand-off SDC
=====================================================

Run r08 builds release 1.1 from an empty build folder. ``make final`` and
``make handoff`` ran on a checkout of commit 3c27ad2 (flow at eight threads,
6 minutes to GDS, 15 minutes for the views). The LEF and Liberty views were
committed from that build in b23755c, and the checkout was then brought to
24766c8, which changes only the views and the documents, so ``make signoff
SIGNOFF_ARGS=--record`` found the layout and the views up to date and ran the
sign-off command and the own checks on them. The RTL is unchanged from 1.0.

Pin plan
========

In 1.0 every pin but ``clk`` was placed by the pin placer inside an edge
range, so bus bits came out scrambled, and 262 of 266 pins moved between r05
and r06. ``flow/pins.tcl`` now places each pin by name at a position that it
computes from the die, the core and the macro edges: 0.384 um apart (eight
tracks), M5 on the north and south edges and M4 on the west edge, each bus in
bit order with its handshake at its west or south end. The reasons for each
group's place are in the specification's floorplan section. The script
writes its plan to ``reports/.../pin_plan.txt``. The floorplan check compares
the placed layout with it, and ``make pin-check`` the final layout. Its
self-test refuses a copy with ``corr_data[40]`` moved by one pitch, a copy
with ``corr_data[41]`` removed, and a plan without ``corr_data[40]``.

.. code-block:: text

   [INFO FLW-0911] pins: north 83 at 250.860-282.348, south 67 at 125.052-150.396,
                   west 116, clk at y 53.484, pitch 0.384 um
   pin check: 266 pins, PASS

The pictures below show the routed layout at both buses (north: x 230 to
300 um, y 76 um to the die edge; south: x 103 to 173 um, y 0 to 31 um).
Each bus drops straight into the rows below it, and a few bits jog along the
2.16 um margin between the core and the die edge toward their registers.

.. image:: r08_north_bus.png

.. image:: r08_south_bus.png

The port paths were read with ``make port-paths`` on the flow's extraction,
on r06 and on the 1.1 layout. The correspondence inputs lost up to 68 ps of
setup at SS, worst from ``corr_valid`` into the load unit's ready register,
and ``pose_ready`` lost 28 ps; these paths were not traced further. Every
port path keeps over 90 ps of setup at SS and 30 ps of hold at FF.

.. table:: Worst port paths, setup at SS and hold at FF, in ps

   ============  ======  ======  ========  ========
   Group         Setup   Setup   Hold FF   Hold FF
                 r06     1.1     r06       1.1
   ============  ======  ======  ========  ========
   corr_data     172.9   143.1   39.9      37.0
   corr_valid    176.9   109.0   35.6      40.8
   corr_ready    195.3   264.7   100.4     89.1
   pose_data     323.1   320.5   60.6      70.9
   pose_valid    163.7   203.9   89.0      112.8
   pose_ready    120.9   93.3    42.6      30.1
   ============  ======  ======  ========  ========

SRAM clock aim
==============

In r06 the tree stage's aim missed by up to 55 ps (bank 1 bearing at
211.8 ps against an aim of 267.1 ps), and hypothesis macro 0 needed a named
swap in the ECO stage. The tree stage picks from placement parasitics and
its repair moves registers afterwards. At global route the arrivals read
about 40 ps slow, but the lead on the interface registers already matched
the routed lead within about 3 ps. A global-route hook (``flow/sram_aim.tcl``)
therefore measures each SRAM's lead at SS, trims its two clock buffers
between SLVT, LVT and RVT, and moves the far buffer to a later tree net only
where the trim can't reach. No target lies more than 55 ps ahead of the
latest register of the tree. The ECO stage then measures every SRAM on the
extracted routed parasitics at SS and FF and trims any macro more than 8 ps
off target, keeping 10 ps of hold into the SRAM. In r08 it trimmed six macros
by Vt, with no new routing, and the list of named changes is empty.

.. code-block:: text

   ECO on .../5_route.odb: SRAM clock trim, 0 named changes
   6 SRAM clocks trimmed: u_corr_store.g_bank[1].u_bearing.u_macro ...

The table gives the routed SRAM clock arrival at SS and each macro's window
(the farther of its latest and earliest interface register) at SS and FF,
from the own SRAM clock check.

.. table:: SRAM clocks, r06 and 1.1, in ps

   ==========================  =======  =======  =======  =======  =======  =======
   SRAM                        Clock    Clock    Window   Window   Window   Window
                               SS r06   SS 1.1   SS r06   SS 1.1   FF r06   FF 1.1
   ==========================  =======  =======  =======  =======  =======  =======
   corr bank 0 bearing         253.1    247.5    31.4     20.8     17.5     21.0
   corr bank 0 point           251.1    246.1    33.4     22.2     19.2     22.0
   corr bank 1 bearing         211.8    247.0    72.6     21.3     39.6     25.0
   corr bank 1 point           214.8    239.8    69.6     28.4     37.5     31.3
   corr bank 2 bearing         267.8    251.8    16.6     16.5     5.1      12.2
   corr bank 2 point           225.1    251.6    59.3     16.6     29.1     12.3
   corr bank 3 bearing         274.9    261.7    9.6      6.6      9.4      7.5
   corr bank 3 point           270.9    259.4    13.6     8.8      6.0      5.7
   corr bank 4 bearing         245.0    247.1    39.4     21.1     23.3     23.5
   corr bank 4 point           243.1    243.6    41.3     24.6     24.6     25.3
   corr bank 5 bearing         250.4    250.7    34.0     17.5     19.5     20.9
   corr bank 5 point           247.7    250.9    36.7     17.4     21.7     20.3
   corr bank 6 bearing         256.2    245.7    28.2     22.5     14.7     16.8
   corr bank 6 point           253.7    249.5    30.7     18.8     16.4     18.3
   corr bank 7 bearing         262.9    246.2    21.6     22.1     8.9      16.9
   corr bank 7 point           257.5    252.2    26.9     16.0     13.4     11.0
   hypothesis macro 0          247.6    237.3    12.6     27.3     14.7     27.2
   hypothesis macro 1          222.2    244.8    33.7     19.8     18.0     15.0
   inlier list 0               233.7    239.4    13.0     22.2     9.8      27.4
   inlier list 1               217.6    254.1    29.1     10.0     22.7     9.4
   ==========================  =======  =======  =======  =======  =======  =======

.. table:: Clock figures, r06 and 1.1

   ==============================================  ==========  ==========
   Figure                                          r06         1.1
   ==============================================  ==========  ==========
   skew with SRAM pins, SS (own tree check)        75.1 ps     31.5 ps
   skew with SRAM pins, FF                         42.0 ps     33.7 ps
   worst SRAM window, SS                           72.6 ps     28.4 ps
   worst SRAM window, FF                           39.6 ps     31.3 ps
   hold into hypothesis write data, FF (flow       +12.4 ps    +21.4 ps
   extraction; sign-off gave +8.9 ps in r06)
   hold buffers, share of cell area                2.09%       2.56%
   ==============================================  ==========  ==========

The three east-end macros of banks 2 and 3 keep leads of 7 to 17 ps instead
of 25 ps, since no earlier tree net lies within reach of their far buffers.
Their windows are the smallest of all.

Hand-off files
==============

``make handoff`` now writes one plain SDC per mode and corner
(``prestatyn_ransac_func_SS.sdc`` to ``prestatyn_ransac_shift_FF.sdc``), with
numbers only, and refuses any file that holds a Tcl construct. Each is read
back by the timer at its corner without a warning. One SPEF,
``prestatyn_ransac.spef``, replaces the three byte-identical corner files,
since the kit has one set of RC rules. The Liberty models give the outline
area (44,341.862 um2) instead of the cell area. The integration notes state
how the models' arcs on ``rst_n`` and ``presetn`` differ from the
constraints. The view stamp is now a content hash of the final files.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 29 checks
passed (frozen, antenna, levels, faults and record have nothing to judge),
about 37 minutes for the sign-off command, and every own check passed.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS prestatyn_ransac: 29 passed; not applicable: frozen, antenna,
                levels, faults, record
   XCHECK PASS
   SCAN PASS 12 chains, 958 to 959 flops
   pin check: 266 pins, PASS

.. table:: Sign-off figures, r06 and r08

   ==========================================  ====================  ====================
   Figure                                      r06                   r08
   ==========================================  ====================  ====================
   setup, func SS                              +46.9 ps              +34.9 ps (scoring)
   hold, worst of modes and corners            +8.9 ps (FF, SRAM     +13.8 ps (shift FF,
                                               write data)           scan path)
   mean clk arrival, SS                        233.5 ps              235.6 ps
   worst slew                                  244.9 ps              223.6 ps
   IR drop                                     1.61%                 1.61%
   power (TT, workload, estimate)              111.9 mW              111.6 mW
   cell area                                   10,305 um2            10,277 um2
   wire length                                 712,939 um            710,606 um
   synthesized cells                           61,356                61,356
   ==========================================  ====================  ====================

The worst setup path lies in the scoring pipeline, as in r06
(``u_score.s3_v[1]`` to ``u_score.s4_vz[32]``), with 12 ps less slack; the
run did not trace why.

What was not run
================

The constraint ``-max_skew 48`` that the tree builder's log proposes was not
tried. The global-route hook and the ECO trim were not fed a broken input to
see them fail. The integration notes' figures outside the pin tables,
section 10 and the reset arcs still come from r06.
