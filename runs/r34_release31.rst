..
   ------------------------------------------------------------------
   r34_release31.rst
   Release run of release 3.1 on the r33 build
   ------------------------------------------------------------------

===================================
Run r34: release run of release 3.1
===================================

Run r34 is ``signoff run signoff/prestatyn_ransac.toml --release`` in a
worktree beside the project's checkout, checked out at commit cbc514a,
which adds the figures that run r33 recorded, with ``build`` pointing at
the build folder of r33. The commits between 63bd869, which r33 built, and
cbc514a add the release's documents, run records and the recorded figures.
None of them changes the RTL, the flow's inputs or the views. It ran every
check again on the 3.1 layout with the release bars, and compared the
lock, the committed views and the record. It took 51 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        45 of 45 items passed, 439 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  power        4 of 4 items passed, 2605 s
   PASS  ir           2 of 2 items passed, 2796 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 257 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, the rebuilt check the committed views of ``views/3.1`` equal
to those of the r33 build, and the record check every figure that r33
recorded within its bounds. The goals passed, power among them (112.72 mW
against at most 117.2 mW). The eight faults of the two interrupts were
each caught by the bench. The own checks were not run again in r34; they
all passed in r33. The commits after cbc514a change documents and run
records only.
