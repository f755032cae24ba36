..
   ------------------------------------------------------------------
   r16_release20.rst
   Release run of release 2.0 on the r15 build
   ------------------------------------------------------------------

===================================
Run r16: release run of release 2.0
===================================

Run r16 is ``signoff run signoff/prestatyn_ransac.toml --release`` in the
project's checkout at commit 82eea83, which adds the figures that run r15
recorded, with ``build`` pointing at the build folder of r15. It ran every
check again on that layout, with the release bars, and compared the lock
and the record. The commits after it change documents and run records
only.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 729 s
   PASS  ir           2 of 2 items passed, 2854 s
   PASS  faults       4 of 4 items passed, 202 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, and the record check found every recorded figure of r15
within its bounds. The own checks were not run again in r16, and their
results are those of r15, where the overflow check failed on one gcell
edge.
