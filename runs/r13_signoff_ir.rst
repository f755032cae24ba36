..
   ------------------------------------------------------------------
   r13_signoff_ir.rst
   First sign-off of revision B, failed on static drop
   ------------------------------------------------------------------

=============================================
Run r13: revision B sign-off, failed on drop
=============================================

Run r13 is ``make signoff SIGNOFF_ARGS=--record`` on commit 45a225b, in a
clone whose build folder started empty and which lay outside the
project's usual place, so the lock check had nothing to compare. The flow
rebuilt the layout of run r12's build J1 (the same global-route slack of
+75.7 ps and no overflow), and the hand-off views equalled the committed
ones. The sign-off command ended as below.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 3532 s
           fail drop/VDD: 21.248 % (at most 3), 149 mV at u_list_store.g_list[0].u_sram.u_macro (6.34, 83.904)
           fail drop/VSS: 22.172 % (at most 3), 155 mV at u_corr_store.g_bank[3].u_bearing.u_macro (408.38, 83.52)
   SIGNOFF FAIL prestatyn_ransac (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, levels, record

Every other check passed: setup +111.1 ps at SS in func (the goal of +55 ps
met), hold +1.8 ps, 62,383 synthesized cells, 10,448 um2 of cells, 716,680
um of wire and 111.88 mW (estimate). The own checks did not run, because
make stopped at the failure.

1 Cause
=======

The grid's stack rule of r12 removed every M5 to M8 via stack within 2 um
in front of a macro pin face and over the 8 um of the macro behind it. The
inlier-list macros and the 256x32 macros of the east banks are 8.36 um
wide, so they lost every stack over them. Their M5 straps were then fed
only from beyond the macros' ends, up to 42 um of M5 at about 3.9 ohm per
um for a 0.12 um strap. Both worst points lie at the middle of such a macro
(list 0 at y 83.9 um, between its ends at 62.7 and 104.7 um, and the
bearing macro of bank 3 at the same height). At the west end, where the
stacks also stand on every other M8 strap only, list 0's straps were fed
from y 46.4 um alone. The rule had been judged by global routing, which
sees the stacks as blockages but not as supply, and no drop analysis ran
between r12 and r13.

2 Fix
=====

Two rebuilds with their drop checked led to the grid of run r14. With at
least one strap pitch (5.4 um) of every macro keeping its stacks, the
narrow macros had stacks again over 5.4 of their 8.36 um, and the worst
drop fell to 25.1 mV on VDD (3.58%) and 23.8 mV on VSS (3.40%), still over
the limit and still over inlier list 0, whose straps the grid fed only
every 21.6 um, like the logic. The macros now keep every stack of their
straps, and only the logic between the west macros and the east banks has
stacks on every other M8 strap. In that check the logic itself dropped at
most 6.5 mV (0.93%), so the thinning costs it little. The flow's own drop
analysis, whose power model differs, put the worst drop over list 0 at
31.8 mV before and 17.1 mV after.

The rebuild also moved the global routes. With the stacks back over part
of the narrow macros, one to five gcell edges overflowed at the corners
where the two hypothesis pin fields meet the band between them, where the
read data of both hypothesis macros meets in the read mux and the shared
write data has its hold buffers. A soft placement blockage 4 um wide in
front of both pin faces, the band included, removed those edges. One edge
of capacity 1 then remained at a via stack over the west end of the
south correspondence bank 4 (x 288.4 um, y 6.3 um), and in a variant with
stacks thinned over the hypothesis macros the same spot over bank 0 in the
north row.

3 Not run
=========

The own checks (four-state reset, scan shift, SRAM clock and tree checks,
floorplan, pin and overflow checks) did not run in r13. CI ran on a clone
of 553b7f3 at the same time and passed in 46 minutes, slowed by r13.
