..
   ------------------------------------------------------------------
   r07_release.rst
   Release run of version 1.0
   ------------------------------------------------------------------

=======================
r07 Release run of 1.0
=======================

The release run applies the sign-off command's release bars to the build of
run r06. After ``make signoff`` of r06 (a clean clone of commit d66186f) the
clone was brought to commit 17e0404, which adds only the recorded figures of
r06 and the layout picture, and ``signoff run
signoff/prestatyn_ransac.toml --release --out build/signoff/release`` ran on
the same build folder in 38 minutes. Nothing stood in ``signoff/pending``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna, levels, faults

The figures the command printed are given below. They equal those of r06,
and the record check found every one within its bound of ``signoff.csv``.

.. table:: Release figures

   =========================  ====================
   Figure                     Value
   =========================  ====================
   bench cycles per problem   108,623
   synthesized cells          61,356
   die / core area            44,342 / 42,107 um2
   cell area                  10,305 um2
   wire length                712,940 um
   power on the workload      111.94 mW (estimate)
   clock period, clk          1.111 ns
   setup slack, worst         +46.9 ps
   hold slack, worst          +8.9 ps
   timed endpoints            60,752
   exceptions / endpoints     9 / 302
   =========================  ====================

Run: every check of the sign-off command with its release bars, on the
layout, netlist and hand-off views of r06. The project's own checks were not
run again here; they passed in r06 on the same build (four-state reset check,
scan shift simulation, SRAM clock and tree checks at SS and FF, floorplan
check).

Not judged: the command's antenna check has no rules for this kit, and its
frozen, levels and faults checks have nothing to judge in this
configuration. DRC ran on 93 of the 462 windows that the command draws, LVS
traced metal and vias without a device deck, and the SRAMs are black boxes in
both. Every figure through an SRAM, the power and the drop rest on the kit's
typical-only SRAM views and the assumed SRAM power. Mutant 111 survives, as
r06 records.
