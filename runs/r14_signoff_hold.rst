..
   ------------------------------------------------------------------
   r14_signoff_hold.rst
   Second sign-off of revision B, failed on shift-mode hold
   ------------------------------------------------------------------

==================================================
Run r14: revision B sign-off, failed on shift hold
==================================================

Run r14 is ``make signoff SIGNOFF_ARGS=--record`` on commit 8842fbf, in a
clone whose build folder started empty, with the grid and floorplan fixes
of run r13. Its final DEF is byte for byte that of the trial build from
which the committed views came, and the hand-off views equalled them. The
sign-off command failed on hold in mode shift at the fast corner.

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 701 s
           fail hold/shift/FF: -0.010195 ns (at least 0), apb_pwdata[27] to u_cdc.command_wdata[27]$_DFFE_PP_/D; 9 of 36216 endpoints miss, by 0.03774 ns in all

Every other check that ran passed, the drop check among them: the worst
static drop was 14.5 mV on VDD (2.07%) over the point macro of
correspondence bank 5 and 14.8 mV on VSS (2.12%) over that of bank 2, both
estimates, against 25.1 mV over inlier list 0 with the grid that r13's first
fix gave. The grid fix of r13 therefore holds.

1 Cause
=======

The five worst endpoints are APB inputs into the crossing's command
registers: ``apb_pwdata[27]`` at -10.2 ps, ``[24]`` at -7.6, ``[30]`` at
-5.0, ``[21]`` at -4.0 and ``apb_paddr[8]`` at -3.5 ps. In mode shift the
APB inputs are timed on ``clk`` from the reference register with a minimum
delay of 0 ps, and the command registers are clocked through the test clock
mux, 35 ps later than the reference register at FF. Revision B holds the
crossing in the band between the hypothesis macros, right beside the APB
pins, so each data path is only a gate or two and short wire (37.5 ps
at FF). The flow repairs hold in mode func alone, where these inputs are on
``pclk``, so nothing repaired them. In the layout of run r12's build J1 the
worst of them had passed by 1.8 ps.

2 Fix
=====

The ECO stage puts two BUFx2 buffers on each APB address, data and strobe
input (48 inputs, 96 buffers), which adds about 20 ps to each path. In mode
func these inputs have the 5 ns ``pclk`` cycle and a 2.5 ns budget. On the
rebuilt layout the sign-off slack check passed 45 of 45 items, with setup
+91.4 ps at SS in func and hold +12.6 ps, and the sign-off was repeated as
run r15.

3 Not run
=========

The own checks did not run, because make stopped at the failure. The
global-route overflow of this layout was one gcell edge over correspondence
bank 4, as in r15.
