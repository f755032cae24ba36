..
   ------------------------------------------------------------------
   r42_release34.rst
   Release run of release 3.4 on the r41 build
   ------------------------------------------------------------------

===================================
Run r42: release run of release 3.4
===================================

Run r42 is ``signoff run signoff/prestatyn_ransac.toml --release --out
build/signoff/release`` in the worktree of run r41, beside the project's
checkout, checked out at commit 664ae05, with ``build`` pointing at the
build folder of r41. The commits between c0987a2, which r41 built, and
664ae05 add a sentence to the specification and the figures that r41
recorded with its layout picture. None of them changes the RTL, the
flow's inputs or the views. It ran every check again on the final 3.4
layout with the release bars, the faults check among them, and compared
the lock, the committed views and the record. It took 24 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  slack        45 of 45 items passed, 172 s
   PASS  power        4 of 4 items passed, 827 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 105 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, the rebuilt check the committed views of ``views/3.4`` equal
to those of the r41 build, and the record check every figure that r41
recorded within its bounds. The goals passed, power among them (112.96 mW
against at most 117.2 mW). The eight faults of the two interrupts were
each caught by the bench. The own checks were not run again in r42. They
all passed on the r41 build.
