..
   ------------------------------------------------------------------
   r38_release33.rst
   Release run of release 3.3 on the r37 build
   ------------------------------------------------------------------

===================================
Run r38: release run of release 3.3
===================================

Run r38 is ``signoff run signoff/prestatyn_ransac.toml --release --out
build/signoff/release`` in the worktree of run r37, beside the project's
checkout, checked out at commit c867f5b, with ``build`` pointing at the
build folder of r37. The commits between 0050735, which r37 built, and
c867f5b add the figures that r37 recorded, the layout picture, the
integration notes and the run record. None of them changes the RTL, the
flow's inputs or the views. It ran every check again on the 3.3 layout
with the release bars, and compared the lock, the committed views and the
record. It took 26 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  slack        45 of 45 items passed, 179 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  power        4 of 4 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1334 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 108 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, the rebuilt check the committed views of ``views/3.3`` equal
to those of the r37 build, and the record check every figure that r37
recorded within its bounds. The goals passed, power among them (112.89 mW
against at most 117.2 mW). The eight faults of the two interrupts were
each caught by the bench. The own checks were not run again in r38. They
all passed in r37.
