..
   ------------------------------------------------------------------
   r30_release30.rst
   Release run of release 3.0 on the r29 build
   ------------------------------------------------------------------

===================================
Run r30: release run of release 3.0
===================================

Run r30 is ``signoff run signoff/prestatyn_ransac.toml --release`` in a
worktree beside the project's checkout, checked out at commit c2d5a38,
which adds the figures that run r29 recorded and drops the bench's pending
row, with ``build`` pointing at the build folder of r29. The commits
between e38c687, which r29 built, and c2d5a38 add the own worst-path and
scaled-drop targets, the integration notes and the recorded figures, and
drop the bench's pending row. None of them changes the RTL, the flow's
inputs or the views. It ran every check
again on the 3.0 layout with the release bars, and compared the lock, the
committed views and the record. It took 35 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        45 of 45 items passed, 508 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  ir           2 of 2 items passed, 1840 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 268 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, the rebuilt check the committed views of ``views/3.0`` equal
to those of the r29 build, and the record check every figure that r29
recorded within its bounds. The eight faults (the pose-failed and
refine-stopped interrupts) were each caught by the bench. The own checks
were not run again in r30; they all passed in r29. The commits after
c2d5a38 change documents and run records only.
