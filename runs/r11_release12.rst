..
   ------------------------------------------------------------------
   r11_release12.rst
   Release run of version 1.2
   ------------------------------------------------------------------

=======================
r11 Release run of 1.2
=======================

The release run applies the sign-off command's release bars to the ECO
configuration on the build of run r10. The project's checkout at commit
3fc359e, which adds only the tool notes, the recorded figures of r10, its run record,
pictures and the integration notes to the commit r10 was built from, was
given the r10 build folder, and ``signoff run
signoff/prestatyn_ransac_eco.toml --release --out build/signoff/release12``
ran in 49 minutes. Nothing stood in ``signoff/pending``.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS prestatyn_ransac-eco: 32 passed; not applicable: antenna, levels

The lock check compared the locked limits in this checkout, where r10 had
nothing to compare. The record check compared the figures of this run with
those that r10 wrote to ``signoff.csv`` for the ECO and found all 16 within
their bounds. The frozen check again found no start cell moved and the pins
and outline unchanged, and the four faults of the change were caught.
Continuous integration (``.ci/run`` on a clean clone of d4d14c7 with an
empty HOME) passed in 31 minutes, the patched bench included.
