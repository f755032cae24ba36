..
   ------------------------------------------------------------------
   r40_release34.rst
   Release run of release 3.4 on the r39 build
   ------------------------------------------------------------------

===================================
Run r40: release run of release 3.4
===================================

Run r40 is ``signoff run signoff/prestatyn_ransac.toml --release --out
build/signoff/release`` in the worktree of run r39, beside the project's
checkout, checked out at commit d026490, with ``build`` pointing at the
build folder of r39. The commits between 9da994a, which r39 built, and
d026490 add the figures that r39 recorded, the layout picture, the
integration notes, a comment in the P3P program that leaves the sequence
ROM unchanged, and the run record. None of them changes the RTL, the
flow's inputs or the views. It ran every check again on the 3.4 layout
with the release bars, and compared the lock, the committed views and the
record. It took 29 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  slack        45 of 45 items passed, 176 s
   PASS  power        4 of 4 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 102 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, the rebuilt check the committed views of ``views/3.4`` equal
to those of the r39 build, and the record check every figure that r39
recorded within its bounds. The goals passed, power among them (112.93 mW
against at most 117.2 mW). The eight faults of the two interrupts were
each caught by the bench. The own checks were not run again in r40. In
r39 all of them passed except the overflow check, which stays open.
