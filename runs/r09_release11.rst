..
   ------------------------------------------------------------------
   r09_release11.rst
   Release run of version 1.1
   ------------------------------------------------------------------

=======================
r09 Release run of 1.1
=======================

The release run applies the sign-off command's release bars to the build of
run r08. The checkout of r08 was brought to commit a20ede3, which adds only
the recorded figures of r08, its run record, pictures and the README, and
``signoff run signoff/prestatyn_ransac.toml --release --out
build/signoff/release`` ran on the same build folder in 38 minutes. Nothing
stood in ``signoff/pending``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna,
                levels, faults

The record check compared the figures of this run with those that r08 wrote
to ``signoff.csv`` and found all 16 within their bounds. Continuous
integration (``.ci/run`` on a clean clone of a20ede3 with an empty HOME)
passed in 28 minutes.
