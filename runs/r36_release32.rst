..
   ------------------------------------------------------------------
   r36_release32.rst
   Release run of release 3.2 on the r35 build
   ------------------------------------------------------------------

===================================
Run r36: release run of release 3.2
===================================

Run r36 is ``signoff run signoff/prestatyn_ransac.toml --release --out
build/signoff/release`` in the worktree of run r35, beside the project's
checkout, checked out at commit d4e04e0, with ``build`` pointing at the
build folder of r35. The commits between 3561677, which r35 built, and
d4e04e0 add the figures that r35 recorded, the run record, the picture,
the specification's cycle figures and the scripts of the metal-only change
of release 2.1 under ``eco/``, which nothing in the build reads. None of
them changes the RTL, the flow's inputs or the views. It ran every check
again on the 3.2 layout with the release bars, and compared the lock, the
committed views and the record. It took 25 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  slack        45 of 45 items passed, 172 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  power        4 of 4 items passed, 1331 s
   PASS  ir           2 of 2 items passed, 1404 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 113 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, the rebuilt check the committed views of ``views/3.2`` equal
to those of the r35 build, and the record check every figure that r35
recorded within its bounds. The goals passed, power among them (112.88 mW
against at most 117.2 mW). The eight faults of the two interrupts were
each caught by the bench. The own checks were not run again in r36; they
all passed in r35. The commits after d4e04e0 change documents, run
records and test names only.
