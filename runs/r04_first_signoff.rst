..
   ------------------------------------------------------------------
   r04_first_signoff.rst
   First routed layout and full sign-off run
   ------------------------------------------------------------------

======================================
r04 First routed layout and sign-off
======================================

The netlist of 62,125 cells at NUM_HYP 32 was taken through the clock tree,
routing, fill and GDS, and the whole sign-off command ran on it in 32
minutes. The clock tree is one tree with the SRAM clock pins held back during
its build and hung on it afterwards, each through two buffers that give a
lead of about 25 ps on the SRAM's latest interface register. With LVT
buffers the routed tree reached 355 ps of insertion and 85 ps of skew at the
slow corner; in SLVT it came to 290 ps and 63 ps (188 ps and 46 ps at the
fast corner). The designed trunk of the plan, a balanced binary trunk from
the strip's centre to its taps, was built to seven taps and dropped, as the
specification's section on the clock tree explains.

.. code-block:: text

   FAIL  crossings    fail reset/rst_n: presetn to u_cdc.apb_prdata[0] ...
   ERROR power        power.workload is plusargs, or one of the bench's runs
   FAIL  electrical   slew/func/SS: worst _070461_/A1 0.3862 ns (at most 0.32)
                      port_buffers: pose_ready
   FAIL  slack        removal/shift/SS: -0.043762 ns, presetn to u_apb_reset.first_stage
                      hold/shift/SS: -0.034531 ns, scan_en to u_hyp_store.capture[30]/SE
   FAIL  rtl          3 of 11506 registers' next states differ from the RTL
   FAIL  drc          rule/M6.W.2: 331 markers
   PASS  slack        setup and hold in func at every corner
   figures: setup_slack_ns=0.033355 hold_slack_ns=-0.043762 cell_area_um2=10294
   SIGNOFF FAIL: 21 passed; failed: rtl, crossings, power, ir, drc, slack, electrical, record

The causes and fixes were these.

- crossings, electrical slew: synthesis had built the test-mode reset bypass
  as plain logic and merged the reset pin into it, because the second stage
  is low whenever the pin is. The raw reset then reached 1,116 registers, and
  the merged gate was the slow pin. The select is now built from kit cells.
- power and ir: the workload was named without its seed and simulator
  arguments; the configuration now names the run in full.
- electrical port buffer, shift slack: the flow now repairs the test paths
  after the tree with test_mode at 1 (114 hold buffers) and buffers every
  input port.
- rtl: the load unit's truncation flags differ only from start states that
  reset never reaches; they are listed as simplified by synthesis.
- drc M6.W.2: the M5 to M8 via stacks made M6 pads 1.57 um tall under a
  full M8 strap; six via rows keep them at 0.45 um.
- record: the first row of runs/signoff.csv is written by the release run.

The release run r05 takes all of these together.
