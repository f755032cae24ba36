..
   ------------------------------------------------------------------
   r21_release21.rst
   First build of release 2.1, stopped on a slowed output
   ------------------------------------------------------------------

==================================================
Run r21: first build of release 2.1 from scratch
==================================================

Run r21 is ``make signoff SIGNOFF_ARGS=--record`` in a worktree of commit
57b7985 beside the project's checkout, with ``build`` pointing at a new,
empty folder. It rebuilt release 2.0 and signed it off, then made the
first mapping of release 2.1 (22 spare cells, the status bit of the sent
beat read from the QN of its register) and its hand-off views. Its sign-off
of 2.1 was stopped by hand, and the run was replaced by r22.

1 Release 2.0
=============

The final DEF of release 2.0 is byte for byte that of run r19, and the 14
figures that the sign-off command recorded equal those of r19. The sign-off
command and the own checks printed the lines below.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 221 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prestatyn_ransac: 30 passed; not applicable: frozen, antenna, levels, record
   xcheck: PASS
   scan: PASS
   floorplan check: PASS
   PASS overflow: no gcell edge over its capacity at the end of global routing

2 First mapping of release 2.1
==============================

The mapping of commit 57b7985 had passed, in partial runs on the r19 build,
every check of the change's configuration but gatesim, rebuilt, goals and
record, among them equiv, frozen, slack (+95.3 ps setup, +13.6 ps hold),
electrical, drc, lvs, power, ir, mutants and faults. Its
hand-off views in r21 showed that ``pose_data[52]`` left the block up to
99 ps later at SS than in release 2.0 (its falling clock-to-output at the
smallest slew and load rose from 405.8 to 505.1 ps) and 38 ps later at FF. The sign-off
passed, since the port still met its budget, but no other output had moved.

The cause is the status bit of the sent beat. The first mapping read it from
the QN of ``u_pose_out.beat[0][52]``, an SDFHx1 that also drives
``pose_data[52]`` through an inverter and a BUFx3. The branch to the event
logic in group 8 ran 67 um, and loaded that QN. Two fixes were built on the
r19 build, to the ECO stage's detailed routing. The ECO stage now compares
the latest arrival of every output at SS with that of the start layout.

.. table:: Output delay of the status bit's source

   ============================================  ====================================
   Source of the status bit                      ``pose_data[52]`` at SS, against 2.0
   ============================================  ====================================
   QN of the beat register, 67 um (r21)          +99.4 ps (hand-off model)
   QN, through a spare BUFx2 of group 22         +34.6 ps (ECO stage)
   net of ``pose_data[52]`` after its BUFx3,     +3.2 ps (ECO stage)
   through a spare inverter of group 22
   ============================================  ====================================

The last was kept (commit 5da4d71). It takes one spare cell more, 23 in all,
and touches 45 nets instead of 43. Run r22 builds it from an empty folder.

3 Not run
=========

The sign-off of release 2.1 in r21 was stopped after its lock, rebuilt,
grid, design, bench, crossings and macros checks had passed, and its own
checks were not run. The views and figures of the first mapping are not used anywhere else.
