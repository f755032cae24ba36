..
   ------------------------------------------------------------------
   r23_release21.rst
   Release run of release 2.1 on the r22 build
   ------------------------------------------------------------------

===================================
Run r23: release run of release 2.1
===================================

Run r23 is ``signoff run signoff/prestatyn_ransac_eco.toml --release`` in
the worktree of run r22, checked out at commit a30883b, which adds the
figures that r22 recorded, with ``build`` pointing at the build folder of
r22. It ran every check of the change's configuration again on the 2.1
layout, with the release bars, and compared the lock and the record. It
took 42 minutes, with the own checks of r22 running beside it for the
first 13. The commits after it change documents and run records only.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 559 s
   PASS  frozen       9 of 9 items passed, 606 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  ir           2 of 2 items passed, 2138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 336 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS prestatyn_ransac-eco: 32 passed; not applicable: antenna, levels

The lock check found the project's limits equal to the locked ones, the
rebuilt check the committed views of ``views/2.1`` equal to those of the
r22 build, and the record check every recorded figure of release 2.1
within its bounds. The frozen check held the base layers, pins, pin order,
outline and clock tree of the 2.0 layout and its layers V7 to M9, and the
goals check no cell added, removed, moved or resized and 45 nets routed
again against 51. The own checks were not run again in r23; they all passed
in r22.
