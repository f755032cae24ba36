..
   ------------------------------------------------------------------
   r10_release12.rst
   Release 1.2: the pose-failed interrupt as an ECO on the 1.1 layout
   ------------------------------------------------------------------

===========================================
Run r10: release 1.2, functional ECO on 1.1
===========================================

Run r10 is ``make signoff SIGNOFF_ARGS=--record`` on commit d4d14c7, in a
checkout whose build folder started empty. It rebuilds the 1.1 block from
its unchanged scripts and signs it off with its own configuration, runs the
own checks on the 1.1 layout, then applies the three patches of release 1.2
to a copy of the tree, synthesizes the patched RTL, finds the changed
registers against the 1.1 netlist, writes their cones into the 1.1 final
database, builds the 1.2 views and signs off the ECO with its own
configuration and the own checks on the ECO layout. The 1.1 layout is
identical to that of r08 (same DEF, byte for byte, from the same scripts).

1 Cone
======

The patched RTL synthesizes to 62,383 cells against 61,356, because the
synthesis of the whole block is redone and comes out differently in many
places. The comparison of the two netlists, register by register with the
registers matched by name (``make eco-cone``), gives the result below.

.. code-block:: text

   registers compared      11510
   registers proved equal  34 (other leaves, same function)
   registers changed       3
   registers added         3
   cone cells              86

   changed  u_csr.irq$_SDFF_PP0_
   changed  u_csr.resp_rdata[1]$_DFFE_PP_
   changed  u_csr.resp_rdata[8]$_DFFE_PP_
   added    u_csr.irq_fail_enable$_SDFFE_PP0P_
   added    u_csr.irq_fail_status$_SDFF_PP0_
   added    u_pose_out.sent_failed$_SDFF_PP0_

The three changed registers are those the patch changes and no others:
``irq`` takes the second status and enable pair, ``resp_rdata[1]`` reads
IRQ_STATUS[1] and IRQ_ENABLE[1], and ``resp_rdata[8]`` reads VERSION bit 8,
which goes from 0 to 1. The 34 registers proved equal (three
``u_cdc.reset_wait`` bits, ``u_rank.state[1]`` and 30 ``u_sampler.slot``
bits) read a different set of leaves in the new netlist, where the new
synthesis found another but equal form. The solver proved each equal. A
first version of the comparison flagged 198 registers, because it took a
different drive or Vt flavour of a flop for a change; a second one, with
uniform patterns alone, missed ``resp_rdata[1]``, because a read of one
address is too rare in uniform patterns. Both were corrected before the
script was committed.

The cone holds 86 cells: 35 inverters, 29 AND gates, 16 AND-OR and OR-AND
gates, 2 OR2 and 2 NAND2, 2 OAI22, and one AO331 and one OA331 among the
latter. It adds them because it stops only at registers, ports and
instantiated cells, so the address decode of IRQ_STATUS, IRQ_ENABLE and
VERSION (21 cells read ``u_cdc.req_addr``) is built again beside the 1.1
decode, which stays for the other registers. Reusing existing nets of equal
function was not tried. Buffers are left out of the cone, and each new input
connects to the nearest buffered copy of its leaf.

The ECO removes 15 cells: the old next-state logic of the three changed
registers that drove nothing else (13 gates and two inverters of the 1.1
setup repair, ``rebuffer1297`` and ``rebuffer1298``). It resizes none, since
the cells come at their synthesized sizes and every new or changed endpoint
has margin (section 2).

2 Placement and routing
=======================

The 89 new cells were placed with all 176,566 start cells locked, and 113
of the 102,603 fillers, those under a new cell, were removed. The new flops
sit beside their neighbours (``u_csr.irq_status``, ``u_csr.irq_enable`` and
``u_pose_out.sent``, at x 153 to 158 um, y 31 to 35 um), each ahead of its
neighbour in chain 3. The rest of the cone lies between x 124 and 216 um,
near the leaves it reads. The picture shows the cells in that window
(x 115 to 225 um, y 15 to 65 um) with the new ones highlighted.

.. image:: r10_change.png

The incremental global route of the 180 nets that the script names stored
no congestion marker (``GRT-1279``: the 187 markers in the database are
those of the 1.1 route), so the touched nets have no overflow. The detailed
router started from 60 violations and ended with none. The sign-off
command's frozen check counts 207 nets routed again, the 180 and the nets
that the router also moved. Hold and setup on every new or changed endpoint,
scan inputs included, on the script's extraction:

.. code-block:: text

   routed u_csr.irq$_SDFF_PP0_/D                 setup SS  418.6   hold FF  67.5
   routed u_csr.irq_fail_enable$_SDFFE_PP0P_/D   setup SS  480.3   hold FF  62.2
   routed u_csr.irq_fail_status$_SDFF_PP0_/D     setup SS  508.0   hold FF  60.5
   routed u_pose_out.sent_failed$_SDFF_PP0_/D    setup SS  290.8   hold FF  40.8
   routed u_pose_out.sent_failed$_SDFF_PP0_/SI   setup SS  919.5   hold FF  26.8
   routed u_pose_out.sent$_SDFF_PP0_/SI          setup SS  941.8   hold FF  26.0

No endpoint came within the 20 ps hold margin, so no hold buffer was added.
A first trial had placed some cone cells toward the die's origin, because
the new flops had no place yet when the cells' places were averaged (one
cell at x 73 um, and +225.9 ps on ``irq``); the script now gives unplaced
flops no weight.

3 Before and after
==================

The table compares the two layouts of this run, each with its own
configuration and checks.

.. table:: Release 1.1 and release 1.2 in run r10

   ===============================  ==============================  ==============================
   Figure                           1.1 (block)                     1.2 (ECO)
   ===============================  ==============================  ==============================
   setup, func SS                   +34.9 ps                        +34.9 ps
   hold, worst                      +13.8 ps (shift FF)             +13.8 ps (shift FF)
   standard cells placed            70,724                          70,798 (70,724 + 89 - 15)
   cell area                        10,277 um2                      10,284 um2
   wire length                      710,606 um                      711,531 um
   power (estimate)                 111.55 mW                       111.56 mW
   skew with SRAM pins, SS / FF     31.5 / 33.7 ps                  31.5 / 33.7 ps
   worst SRAM window, SS / FF       28.4 / 31.3 ps                  28.4 / 31.3 ps
   hold buffers, SLVT cells         2.56%, 4.7%                     2.56%, 4.7%
   scan chains                      12, 958 to 959 flops            12, 958 to 961 flops
   global-route overflow            205 tracks on 195 edges         none on the touched nets
                                    (after the SRAM aim)
   DRC, LVS, router violations      0                               0
   cells added, removed, moved      -                               89, 15, 0
   ===============================  ==============================  ==============================

4 Sign-off
==========

The last lines of both runs:

.. code-block:: text

   SIGNOFF PASS prestatyn_ransac: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS prestatyn_ransac-eco: 30 passed; not applicable: lock, antenna, levels, record

The lock check has nothing to compare in this checkout, which lies outside
the project's usual place; the release run (r11) compares it. Every own
check passes on both layouts: the four-state reset check (on the patched RTL
for 1.2), the scan shift simulation (12 chains, 958 to 961 flops on the ECO
netlist), the SRAM clock and tree checks at SS and FF (the new flops
included), the floorplan check and the pin check against the 1.1 pin plan.
The abstract comparison of ``make eco-handoff`` finds every pin shape, the
obstructions and the outline of the 1.2 LEF equal to those of 1.1, and it
fails, as it must, on a copy without the ``irq`` pin.

The patched bench passes its twelve runs with 108,623 cycles per problem,
as in 1.1. Two mutants of the command's draw fall on the changed lines and
are caught. The four own faults of the change are caught: IRQ_STATUS[1]
never set, the wrong status bit, IRQ_ENABLE[1] ignored, and the failure taken
from the status being loaded. A failure taken from ``last_status`` itself,
which was to be the fourth fault, behaves like the design at every port:
the controller writes ``last_status`` when the next pose is loaded, and
that load can happen at the earliest on the edge that ends the cycle in
which the previous pose is sent, so in that cycle ``last_status`` still
holds the sent pose's status. This is reasoned from the RTL and seen in the
bench (the fault passed it), not proved.

5 Review findings of 1.1
========================

5.1 Global-route overflow
-------------------------

The 103 tracks on 98 edges of the r08 record are the first pass of the
global router. The SRAM clock aim then moves the hypothesis and list macro
clocks 31 to 61 ps later, repairs hold into their write data with 303
buffers and routes again, and the stage hands 205 tracks on 195 edges to
the detailed router (r06: 105), which clears them by its fifth iteration.
All of it is horizontal. The table gives the overflowing tracks by region,
from the congestion reports of r06 and r08.

.. table:: Overflow by region, in tracks

   =========================================  =========  =========  =========  =========
   Region                                     r06 first  r06 last   r08 first  r08 last
   =========================================  =========  =========  =========  =========
   over the list macros, x 59.7 to 68.1 um    37         51         37         129
   west channel and margins, x 50 to 80 um    44         27         15         36
   sequence ROM, x 185 to 210, y 60 to 105    16         19         45         34
   elsewhere                                  18         8          6          6
   total                                      115        105        103        205
   =========================================  =========  =========  =========  =========

Over the two list macros the SRAMs block M1 to M4, so M6 is the only
horizontal layer, with 6 tracks in a gcell row, and where the M5 to M8 via
stacks of the core grid's straps (x 61.86 and 67.26 um) stand, one track is
left. The traffic is the hypothesis macros' interface: their 521 signal
pins face east at x 51.61 um, and their logic lies east of x 68 um, so the
nets cross the list macros. The aim's hold buffers on hypothesis macro 1's
read and write data grew the south column from 3 to 113 tracks. The second
cluster is the solver's sequence ROM (``u_solver.u_rom``, about 5,400
cells at 45 to 60% density), whose overflow lies on two straps. The first
picture marks the overflowing gcells of r08 as handed to the router, the
second the list macro column.

.. image:: r10_overflow_r08.png

.. image:: r10_overflow_r08_west.png

The next floorplan should put the list macros at the die edge and the
hypothesis macros east of them, so that the wide interface opens onto the
core and only the list macros' 75 signal pins cross a macro, or keep the
grid's via stacks off the list macros. Neither was tried.

5.2 corr_valid setup
--------------------

``corr_valid`` to ``u_load.ready_q`` fell from +176.9 ps to +109.0 ps at SS
(flow extraction, which reproduces both figures). The pin moved 10.85 um
west, but the register moved with it, and the wires on the path take 3 to
3.5 ps in both layouts. The loss has three causes. A third hold buffer on
the shared trunk of ``corr_valid`` costs 28.2 ps: the hold-critical endpoint
is ``u_load.beat_valid``, whose extra delay sat on its own branch in 1.0 and
sits ahead of the fan-out in 1.1. Two gates after the buffers (``_072838_``
and ``_072840_``) are RVT in 1.1 and LVT in 1.0, which costs 19.8 ps,
because the 1.1 placement repair started from positive slack and changed
2,832 cells by Vt against 8,896. The capture clock at ``ready_q`` is 14.9 ps
earlier, because the leaf buffer ahead of the load unit's clock gate came
out of the tree as BUFx12f instead of BUFx8. The launch reference adds
2.7 ps.

5.3 Worst setup
---------------

The worst path is a different one. In 1.0 it was ``u_score.s0_point[0][4]``
to ``s1_product[0][23]`` (+46.9 ps), which improved in 1.1. In 1.1 it is
``u_score.s3_v[1]`` to ``s4_vz[32]``, which had +67.1 ps in 1.0 and has
+34.9 ps. Placement, wire (4 ps) and the clock arrivals (within 1.4 ps) did
not change. The cells lost 27.0 ps: the path takes different gates through
the adder tree, with a new 16-load buffer (``rebuffer8699``, 39.3 ps) and
slow full adders, because the global-route setup repair found no violation
in 1.1 and changed nothing, where in 1.0 it changed 6,877 cells. The
scoring clock's subtree was built from more, smaller buffers, so launch and
capture share a shorter path and the common-path credit fell by 5.5 ps.
The next layout should run that repair with a positive setup margin (the
flow passes 0).

6 Not run
=========

The ECO's own unit benches were not run: ``tests/unit`` runs on the frozen
tree, and its pose output and register block benches do not connect the new
ports. Reusing the 1.1 decode nets in the cone, which would add fewer cells,
was not tried. The hold buffer step of the layout script had nothing to do
in this run and was not driven with a failing endpoint. None of the
physical changes that section 5 proposes was tried.
