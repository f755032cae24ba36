..
   ------------------------------------------------------------------
   r20_release20.rst
   Release run of release 2.0 on the r19 build
   ------------------------------------------------------------------

===================================
Run r20: release run of release 2.0
===================================

Run r20 is ``signoff run signoff/prestatyn_ransac.toml --release`` in the
project's checkout at commit be96dc0, which adds the figures that run r19
recorded, with ``build`` pointing at the build folder of r19. It ran every
check again on that layout, with the release bars, and compared the lock
and the record. It took 50 minutes. The commits after it change documents
and run records only.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 713 s
   PASS  drc          3 of 3 items passed, 2049 s
   PASS  ir           2 of 2 items passed, 2745 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 214 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac: 31 passed; not applicable: frozen, antenna, levels

The lock check found the project's limits and testbench equal to the
locked ones, the rebuilt check the committed hand-off views equal to those
of the r19 build, and the record check every recorded figure of r19
within its bounds. The own checks were not run again in r20; they all
passed in r19, the overflow check included.
