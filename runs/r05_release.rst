..
   ------------------------------------------------------------------
   r05_release.rst
   Frozen RTL to GDS and the full sign-off run
   ------------------------------------------------------------------

=========================================
r05 Frozen RTL to GDS, full sign-off run
=========================================

The frozen RTL (commit 768f0b2, outline fixed at 3f06f3a with the same
figures) was rebuilt from synthesis to GDS in a clean build folder with
``make final`` in 6 minutes 48 seconds on six threads, and the whole sign-off
command ran on it with ``--record`` in 41 minutes. Every check passed but one.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst u_solver.x_b[9]$_DFF_P_/SE 0.3253 ns (at most 0.32)
         fail slew/shift/SS: 11 pins over; worst u_solver.x_b[9]$_DFF_P_/SE 0.3253 ns (at most 0.32)
   SIGNOFF FAIL prestatyn_ransac (not signed off): 27 passed; failed: electrical

The main figures of the run are given below. Power and drop rest on the
kit's abstract SRAM views and the assumed SRAM power, so they are estimates.

.. table:: Sign-off figures

   ===============================  ======================================
   Figure                           Value
   ===============================  ======================================
   setup slack, func SS             +59.9 ps
   hold slack, worst (shift FF)     +7.0 ps
   hold slack, func FF              +14.6 ps
   clock latency / skew (sign-off)  237 ps / 28.6 ps
   port skew                        19.6 ps
   clock-pin slew at typical        35.4 ps
   cells placed / cell area         70,980 / 10,346 um2
   utilization                      53.9%
   wire length / vias               717,289 um / 834,887
   router violations, DRC           0, 0
   power (workload)                 111.9 mW, 94.0 mW of it SRAM (estimate)
   static IR drop                   1.61% (11.3 mV, estimate)
   line / branch coverage           99.7% / 99.6%
   mutants caught                   96.7%, control 80%
   ===============================  ======================================

The failing pins hang on one INVx1 (``rebuffer1126``) that setup repair put
on the ``scan_en`` tree, with ten loads. A second build with a 40% slew
margin in the test-path repair (in place of 25%) left them at 0.3276 ns, so
the margin is not the cause: the inverter comes from a later repair step. The
fix is an ECO on the routed database that resizes that inverter, which has
not been done. The item stands in ``signoff/pending``.

The project's own checks on the same layout: the four-state reset check,
the scan shift simulation (12 chains of 958 to 959 flops), the per-macro
clock and tree checks at both corners, and the floorplan check all passed.
