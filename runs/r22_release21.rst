..
   ------------------------------------------------------------------
   r22_release21.rst
   Release 2.1: the metal-only change built and signed off from scratch
   ------------------------------------------------------------------

========================================================
Run r22: release 2.1 sign-off of the metal-only change
========================================================

Run r22 is ``make signoff SIGNOFF_ARGS=--record`` in a worktree of commit
5da4d71 beside the project's checkout, with ``build`` pointing at a new,
empty folder. It synthesizes the RTL and builds release 2.0 to GDS,
its hand-off views and its sign-off with the own checks. While the block is
signed off, it copies the tree, applies the change's patches, synthesizes
the patched RTL, applies the change to the 2.0 final database and builds
the 2.1 views. Then it signs off the change's configuration and runs the
change's own checks. It took 124 minutes. The final DEF of release 2.0
is byte for byte that of runs r19 and r21.

1 Sign-off
==========

The last lines of the sign-off command for release 2.0:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 276 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna, levels, record

and for release 2.1, the change's configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  slack        45 of 45 items passed, 546 s
   PASS  frozen       9 of 9 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 834 s
   PASS  drc          3 of 3 items passed, 1740 s
   PASS  rtl          7 of 7 items passed, 2307 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 371 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prestatyn_ransac-eco: 31 passed; not applicable: antenna, levels, record

The own checks of both layouts then printed the lines below, those of 2.0
first, and make ended without an error.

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
   xcheck: PASS                       (patched RTL)
   xcheck: PASS                       (2.1 netlist)
   XCHECK FAIL: 201 unknown samples   (copy whose irq register lost its reset, must fail)
   SCAN PASS 12 chains, 965 to 968 flops
   eco-checks: the 12 chains shift with the lengths of release 2.0
   SRAM clock check (slow): PASS
   clock tree check (slow): PASS
   SRAM clock check (fast): PASS
   clock tree check (fast): PASS
   pin check: 266 pins, PASS
   cut nets: 25 nets, M2 266, M3 137, M4 36, M5 14, M6 4, M7 2, VIA12 230, ...; M1 wire on 0
   gds layers: PASS

2 The change on spare cells
===========================

The ECO stage (``eco/eco.tcl``) finds the signals that the new logic reads
from register and port pins, takes the 23 spare cells below, clears their
don't-touch mark, cuts their used inputs from the group's tie net and
connects them. Places are the lower left corners of the cells. The spare
flops keep their clock, scan enable, scan input and chain net.

.. table:: Spare cells taken (r22)

   ==================  ===================  ================  ============================  =============
   Spare cell          Master               Place (um)        Output net                    Routed (um)
   ==================  ===================  ================  ============================  =============
   spare_g22_inv_0     INVx1_ASAP7_75t_R    148.986, 72.900   eco21_stop_beat_n             59.4
   spare_g08_inv_0     INVx1_ASAP7_75t_R    92.340, 73.440    eco21_sent_next_n             0.9
   spare_g08_nor2_0    NOR2x1_ASAP7_75t_R   91.584, 73.440    eco21_stop_event_d            2.4
   spare_g08_sdfh_0    SDFHx1_ASAP7_75t_R   89.208, 73.440    spare_g08_sdfh_0_scan         38.4
   spare_g03_inv_0     INVx1_ASAP7_75t_R    72.792, 54.270    eco21_status_write_n          0.9
   spare_g03_nor2_0    NOR2x1_ASAP7_75t_R   72.036, 54.270    eco21_stop_clear              0.6
   spare_g03_ao22_0    AO22x1_ASAP7_75t_R   71.550, 54.270    eco21_stop_status_next_n      0.5
   spare_g03_nor2_1    NOR2x1_ASAP7_75t_R   72.198, 54.540    eco21_stop_status_d           22.5
   spare_g03_sdfh_0    SDFHx1_ASAP7_75t_R   69.660, 54.270    spare_g03_sdfh_0_scan         23.5
   spare_g03_oai22_0   OAI22x1_ASAP7_75t_R  71.010, 54.540    eco21_stop_enable_next        1.3
   spare_g03_inv_1     INVx1_ASAP7_75t_R    72.792, 54.540    eco21_stop_enable_next_n      21.5
   spare_g02_nor2_0    NOR2x1_ASAP7_75t_R   70.524, 73.710    eco21_stop_enable_d           42.3
   spare_g03_sdfh_1    SDFHx1_ASAP7_75t_R   69.660, 54.540    spare_g03_sdfh_1_scan         22.6
   spare_g07_ao22_0    AO22x1_ASAP7_75t_R   90.126, 52.380    eco21_irq_d                   32.7
   spare_g02_nor2_1    NOR2x1_ASAP7_75t_R   70.686, 73.980    eco21_read                    1.4
   spare_g02_oai22_0   OAI22x1_ASAP7_75t_R  69.498, 73.980    eco21_stop_read               0.4
   spare_g02_ao22_0    AO22x1_ASAP7_75t_R   70.038, 73.710    eco21_rdata2_d                16.4
   spare_g02_inv_0     INVx1_ASAP7_75t_R    71.280, 73.710    eco21_read_n                  40.4
   spare_g07_nor2_0    NOR2x1_ASAP7_75t_R   90.612, 52.380    eco21_version_read            37.5
   spare_g07_nor2_1    NOR2x1_ASAP7_75t_R   90.774, 52.650    eco21_rdata9_d_n              0.6
   spare_g07_inv_0     INVx1_ASAP7_75t_R    91.368, 52.380    eco21_rdata9_d                26.1
   spare_g07_inv_1     INVx1_ASAP7_75t_R    91.368, 52.650    eco21_rdata8_d_n              38.1
   spare_g04_nor2_0    NOR2x1_ASAP7_75t_R   74.790, 31.050    eco21_rdata8_d                26.8
   ==================  ===================  ================  ============================  =============

The function of each cell is given in section 12.4 of the specification.
The longest new connection is the status bit of the sent beat, 59.4 um from
the inverter beside ``pose_data[52]``'s output buffer to group 8, driven by
an INVx1. No connection is longer than about 100 um, so no spare BUFx2 was
needed. The register block lies at x 60 to 70 um and y 47 to 64 um, beside
group 3, not in the west band.

The stage routes 45 nets again: 20 new nets, the chain nets of the three
spare flops, the tie nets of the six groups and 16 existing nets that gain
or lose a pin. Ten nets lose a pin, the six tie nets and the old next-state
nets of ``irq`` and ``resp_rdata[2]``, ``[8]`` and ``[9]``, and lose their
wires. The others keep theirs and get a branch. No other net's routing
changed: the sign-off command's frozen check counts 45 nets routed again,
against the goal of 51. The routed shapes of the 2.0 layout on the 25
existing nets are counted first (``eco/cut_nets.py``):

.. code-block:: text

   cut nets: 25 nets, M2 266, M3 137, M4 36, M5 14, M6 4, M7 2, VIA12 230, VIA23 168,
             VIA34 53, VIA45 13, VIA56 4, VIA67 4; M1 wire on 0

3 Timing of the new paths
=========================

The ECO stage extracts the routed layout and times every register that the
change reads or writes, setup at SS and hold at FF in mode func. With
test_mode at 1 and the scan inputs free the figures are the same. The
sign-off command times both modes, and its worst paths are those of
release 2.0.

.. table:: New and changed register inputs (r22, ECO stage)

   ======================================  ===========  ===========
   Pin                                     Setup, SS    Hold, FF
   ======================================  ===========  ===========
   spare_g08_sdfh_0/D (``sent_stopped``)   +205.6 ps    +81.9 ps
   spare_g08_sdfh_0/SI                     +806.6 ps    +56.6 ps
   spare_g03_sdfh_0/D (IRQ_STATUS[2])      +442.9 ps    +69.6 ps
   spare_g03_sdfh_0/SI                     +817.7 ps    +46.5 ps
   spare_g03_sdfh_1/D (IRQ_ENABLE[2])      +328.6 ps    +94.1 ps
   spare_g03_sdfh_1/SI                     +727.4 ps    +122.4 ps
   u_csr.irq/D                             +237.7 ps    +100.9 ps
   u_csr.resp_rdata[2]/D                   +257.7 ps    +68.3 ps
   u_csr.resp_rdata[8]/D                   +199.1 ps    +110.4 ps
   u_csr.resp_rdata[9]/D                   +231.1 ps    +88.2 ps
   ======================================  ===========  ===========

The path from ``pose_ready``, which has a minimum input delay of 0 ps, into
``sent_stopped`` was expected to need a spare buffer for hold. It runs
through the same gates as the path into ``sent``, whose hold the 2.0 flow
repaired, and then through the change's inverter and NOR2. It has +81.9 ps
at FF, so no buffer or inverter pair was taken. The stage also compares the latest arrival of every output at SS with
the start layout. Only ``pose_data[52]``, whose net the change reads, moved
by more than 1 ps, by +3.2 ps.

4 Masks
=======

``make eco-masks`` compares the 2.0 and 2.1 GDS layer by layer
(``checks/gds_layers.py``). Its table for the routing layers:

.. code-block:: text

   Layer      L/D     Shapes before  Shapes after  XOR area (um2)  Changed  Allowed
   M1         19/0    1454188        1454208       0               no       no
   M2         20/0    1054524        1054681       1.20586         yes      yes
   V1         21/0    3153494        3153514       0.056376        yes      yes
   V2         25/0    375853         375936        0.058644        yes      yes
   M3         30/0    762143         762403        1.71257         yes      yes
   V3         35/0    154702         154788        0.05184         yes      yes
   M4         40/0    337981         338241        5.31574         yes      yes
   V4         45/0    110126         110205        0.050112        yes      yes
   M5         50/0    203694         203938        3.91529         yes      yes
   V5         55/0    35040          35088         0.036864        yes      yes
   M6         60/0    85708          85830         5.58566         yes      yes
   V6         65/0    23158          23191         0.033792        yes      yes
   M7         70/0    33978          34028         2.4832          yes      yes
   V7         75/0    2644           2644          0               no       no
   M8         80/0    1390           1390          0               no       no
   changed layers: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   44 layers compared in 145.4 s
   gds layers: PASS

M1 holds 20 more shapes, the lower enclosures of new V1 cuts, and its
merged geometry is unchanged, as is every layer below it. V7, M8, V8 and M9
are unchanged and frozen. The changes lie between x 42.3 and 149.1 um and
y 31.1 and 81.0 um. The change needs twelve masks, V1 to V6 and M2 to M7. In trials on the r19 build the router, limited to M6 or M5, moved
the M7 wires of 4,677 other nets, and limited to M4 it left 14,052 shorts,
so M7 stays the top layer.

5 Before and after
==================

The table compares release 2.0 with release 2.1, both from this run. Clock
figures are those of the hand-off clock reports.

.. table:: Release 2.0 against release 2.1 (r22)

   ===============================  ==============================  ==============================
   Figure                           2.0                             2.1
   ===============================  ==============================  ==============================
   setup, func SS                   +95.3 ps                        +95.3 ps
   hold, worst                      +13.6 ps (func and shift FF)    +13.6 ps (func and shift FF)
   clock insertion, SS and FF       272.8 ps, 179.4 ps              273.1 ps, 179.6 ps
   skew, SRAM pins included         28.8 ps at SS, 27.1 ps at FF    28.8 ps at SS, 27.1 ps at FF
   worst SRAM window, SS and FF     25.4 ps, 24.1 ps                25.4 ps, 24.1 ps
   hold buffers                     2,699, 221.6 um2, 2.11%         2,699, 221.6 um2, 2.11%
   cells placed                     72,770 (686 spares)             72,770 (23 spares connected)
   cell area                        10,570 um2                      10,570 um2
   scan chains                      12 of 965 to 968 flops          the same order and lengths
   wire length                      742,372 um                      743,054 um
   static drop (estimate)           2.19% VSS, 2.15% VDD            2.19% VSS, 2.15% VDD
   power on the workload (est.)     112.08 mW                       112.09 mW
   worst slew, worst load (SS)      241.2 ps, 13.9 fF               241.4 ps, 13.9 fF
   DRC, LVS, routing                0 violations                    0 violations
   DRC stock-rule markers           43,431 (not judged)             43,468 (not judged)
   ===============================  ==============================  ==============================

The synthesis that the change's equivalence check reads is that of the
patched RTL, 62,166 cells against the 62,383 of the 2.0 netlist. It is a
reference only, and the 2.1 layout keeps the cells of 2.0.

6 Picture
=========

The close view below spans x 30 to 150 um and y 25 to 95 um of the 2.1
layout. The nets that the change routes again are drawn in yellow, the tie
nets aside, and the spare cells it takes in green. The hypothesis macros
and the APB band are at the left, and the branch to ``pose_data[52]`` runs
to the upper right.

.. image:: r22_change.png

7 Not run and open
==================

* The change's mutant draw in its own modules (``make eco-mutants``) was run
  on the trial build before r22, not in r22: it caught 29 of 30 and 19 of
  20. Two mutants survive, and no test through the ports reaches them: the
  capture enable of the list read address stuck at 1 (``req_addr`` changes
  only with a new request, so the register takes the same value), and the
  ranking clock gate's enable stuck at 1, a power saving of release 2.0. The
  full-design draw of the change's configuration passed in r22.
* The unit benches of the register block and the pose output on the patched
  copy (``make eco-unit``) ran on the trial build and in continuous
  integration, not in r22.
* The timing table of the ECO stage uses the flow's extraction; the figures
  of record are the sign-off command's. Its mode shift columns, with
  test_mode at 1 and the scan inputs free, equal those of mode func.
* The status bit of the sent beat is read after ``pose_data[52]``'s output
  buffer, so the SoC's load on that output is also a load of the event
  logic. The sign-off times that path at the port's stated load only.
* As in release 2.0: SRAM views are abstract and typical only, the rtl
  check rests 513 of 36,276 points on random cycles, drc judges 93 of 462
  windows, the kit has no device LVS deck and no antenna rules.
