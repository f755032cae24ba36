..
   ------------------------------------------------------------------
   r06_closure.rst
   Closure of the electrical miss and the sign-off run
   ------------------------------------------------------------------

===================================
r06 Closure and the sign-off run
===================================

Run r05 passed every sign-off check but electrical. This run removes that
miss at its cause, adds an ECO stage to the flow, takes one RTL change found
by a testbench probe, and signs the block off from a clean checkout.

1 Slew on the scan-enable pins
==============================

In r05 eleven ``SE`` pins reached 0.3253 ns of slew at the slow corner
against 0.32 ns, in both modes. They hung on one INVx1 (``rebuffer1126``,
net ``net1114``) at the end of a chain of seven inverters and buffers from
the ``scan_en`` port. Reading each stage's database showed that the chain
was already there after global placement (``3_3_place_gp``): the timing
driven placer's repair buffered the 11,506 loads of ``scan_en`` for
capacitance. The functional constraints hold ``scan_en`` at 0, so the timer
gives its nets no slew, and neither that repair nor any later one could see
the weak inverter. The test-path repair after the tree frees the port, but its
placement estimate of that net was 143.7 ps, so it took no action; routed, the
net reached 350 ps in the flow's own extraction. A wider slew margin in that
repair (40% in place of 25%) had left the pins at 0.3276 ns, which fits this
cause.

The flow now builds the distribution itself (``flow/scan_tree.tcl``, before
the resize step). The stitching step marks the loads of ``scan_en`` and
``test_mode``; the placer's repeaters in front of them are removed, and a tree
is built by recursive bisection of the loads: leaves of at most 24 loads
within 40 um (BUFx6f), upper levels of at most eight nodes spanning at most
twice the level below and never over 160 um (BUFx8, BUFx12f, a BUFx16f root),
and BUFx12f repeaters every 100 um from the port to the root. The resize step
repairs these nets with both ports free, and ``flow/repair.tcl`` then keeps
the tree's cells and nets from later repair. The port net stays free for hold
repair in shift mode.

.. code-block:: text

   [INFO FLW-0951] scan tree: scan_en has 11506 loads, 725 placed repeaters removed
   [INFO FLW-0952] scan tree: scan_en drives 11506 loads through 542 + 97 + 17 + 3 + 2 + 1 + 2 buffers, root to port
   [INFO FLW-0953] scan tree: scan_en has 664 buffers, worst slew 132.1 ps at placement

The table below gives the net of a failing flop before and after, with the
sign-off command's parasitics. The r05 figures of the flow's extraction come
from the ECO stage's log on the r05 database (section 2).

.. table:: The scan-enable net of u_solver.x_b[9]

   ======================  ====================================  =====================================
   Figure                  r05                                   r06
   ======================  ====================================  =====================================
   driver                  ``rebuffer1126``, INVx1 (RVT)         ``scan_en_tree_0_208``, BUFx6f (RVT)
   loads                   10                                    22
   worst slew, SS          325.3 ps (sign-off), 350.4 ps (flow)  72.2 ps at this pin
   worst slew, FF          172.2 ps (flow)                       35.6 ps at this pin
   worst slew in the tree  325.3 ps                              97.0 ps at SS, 61.9 ps at FF
   ======================  ====================================  =====================================

2 ECO stage
===========

``make eco`` runs between routing and the final report, in the stage that
would otherwise copy the routed database for fill. ``flow/eco.tcl`` holds a
list of named changes (resize or swap a cell, or buffer a net after its
driver). For each change it extracts the routed layout and logs the touched
nets' driver, loads and worst slew at both corners, makes the changes,
legalizes only the changed cells, routes every net on a changed or moved cell
again, extracts once more and logs the same figures. The final report then
writes the DEF, netlist, SPEF and GDS that sign-off reads. An empty list
passes the routed database through unchanged.

Its first run was a trial on the r05 database, resizing ``rebuffer1126`` to
INVx3, in a scratch build:

.. code-block:: text

   before net net1114: driver rebuffer1126/Y (INVx1_ASAP7_75t_R), 10 loads, worst slew 350.4 ps slow, 172.2 ps fast
   resize rebuffer1126: INVx1_ASAP7_75t_R to INVx3_ASAP7_75t_R
   2 nets routed again
   after  net net1114: driver rebuffer1126/Y (INVx3_ASAP7_75t_R), 10 loads, worst slew 146.8 ps slow, 89.7 ps fast

With the planned tree that change is not needed. On the layout of the new
RTL (section 3) the project's tree check failed instead: hypothesis macro 0
was clocked at 203.9 ps at SS while the latest register took 290.5 ps, a
skew of 86.6 ps against 80 ps. Its two clock buffers, picked at the tree
stage for a 25 ps lead, came out 23 ps faster once routed. The ECO list swaps
both to the regular Vt, which keeps their footprint and wires:

.. code-block:: text

   swap u_hyp_store_g_macro_0__u_sram_u_macro_clock_far: BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_R
   swap u_hyp_store_g_macro_0__u_sram_u_macro_clock_near: BUFx4f_ASAP7_75t_SL to BUFx4f_ASAP7_75t_R
   3 nets routed again

The macro's clock then arrives at 247.6 ps at SS, 8.3 ps ahead of its latest
address register, and the skew with SRAM pins is 75.1 ps at SS and 42.0 ps at
FF. Its pin slew rose from 80.9 to 114.3 ps at SS.

3 RTL change after freeze
=========================

While looking for a test of the inlier unit's clock-gate enable, a probe of
the bench showed the solver's hypothesis write enable held high while the
solver's clock gate was closed. The hypothesis macros were written again
every cycle of the rounds and the inlier pass, 12,900 writes for 128
hypotheses in the workload run, and the high enable also kept the ranking
unit's gate open, which hid the mutant of that enable. The write enable now
counts as busy, so the gated clock gives it the edge that clears it
(``ransac_solver_hypwr``, commit 79a6980). The hypothesis macro's simulation
model fails a write that repeats the previous edge's word and data; it failed
every bench run on the old RTL and passes all twelve on the new one. Cycles
per problem are unchanged at 108,623. Synthesis of the new RTL gives 61,376
cells against 61,964, with the same 11,506 registers, and the equivalence
check of the placed netlist passes.

4 Mutants
=========

The r03 bench left five survivors. The bench gained a register access in
test mode with ``pclk`` held low (run registers) and two generated ranking
cases whose only sound hypothesis wins from position 10 or 24 by its own
first-round count (run ranking). Each new check was seen to fail on a copy
of the RTL with the mutant planted by hand.

.. table:: Survivors of r03

   ========  =============================================  =================================================
   Mutant    Change                                          Outcome
   ========  =============================================  =================================================
   20        test clock input of the APB clock mux stuck     caught by run registers (no ``apb_pready``)
             at 1
   90        ranking update position compare inverted        caught by run ranking (case ranking_winner_10)
   98        ranking update position compare stuck at 1      caught by run ranking (case ranking_winner_24)
   110       inlier unit's clock-gate enable inverted        caught after the RTL change of section 3
   111       ``u_ctrl.res_ready`` stuck at 1                 survives, reasoned unobservable below
   ========  =============================================  =================================================

Mutant 111 makes the sequencer's result handshake always ready. The solver
raises ``res_valid`` only at the end of a refinement, which starts from the
command the sequencer issues on entering its refine state, and the sequencer
waits in that state until it sees ``res_valid``. In both designs the sequencer
enters its result state on the first edge after ``res_valid`` rises and
captures the result on the next edge without looking at any other input.
With the mutant the solver drops ``res_valid`` and goes idle one edge
earlier, and ``cmd_ready`` rises one edge early; in that window the
sequencer offers no command, so the solver runs no block and writes no
register. The captured pose is the same, and from the edge after the capture
the solver's phase, handshake and register file match. The argument assumes
that register-file and hypothesis writes happen only under a valid bit, which
the simulations support but which is not proved. The port traces of all
twelve runs are identical with and without the mutant. The survivor is
listed as unobservable at the ports.

With the new tests and before the RTL change, the mutants check caught all
30 of 30 mutants (5 proved equivalent) and 18 of 20 control mutants, with 110
and 111 surviving. On the new RTL it catches 30 of 30 and 19 of 20 control
mutants (2 proved equivalent, 100% and 95%), and 111 is the only survivor.

5 Worst paths
=============

The excerpts come from the sign-off command's timing reports of the final
layout (``timing/func/SS/setup.rpt``, ``timing/shift/FF/hold.rpt``,
``timing/func/FF/hold.rpt``). The cell and wire columns add up the delay
column of each path's data part, from the launching register's clock pin.

.. table:: Five worst setup paths, func, SS

   ========  ===========================================  ===============================  =========  =========
   Slack     Start                                        End                              Cells      Wires
   ========  ===========================================  ===============================  =========  =========
   +46.9 ps  ``u_score.s0_point[0][4]``                   ``u_score.s1_product[0][23]``    988.7 ps   0.0 ps
   +47.5 ps  ``u_score.s0_point[1][3]``                   ``u_score.s1_product[1][23]``    990.0 ps   0.0 ps
   +50.1 ps  ``u_score.s3_u[3]``                          ``u_score.s4_uz[22]``            989.7 ps   0.1 ps
   +50.2 ps  ``u_score.s0_point[0][4]``                   ``u_score.s1_product[0][30]``    988.5 ps   0.0 ps
   +51.7 ps  ``u_score.s3_u[3]``                          ``u_score.s4_uz[20]``            985.7 ps   0.0 ps
   ========  ===========================================  ===============================  =========  =========

All five are multiplier stages of the scoring pipeline, limited by cell
delay: the stage registers sit beside their logic and the wire delay is
negligible. No SRAM arc is on them.

.. table:: Five worst hold paths, shift FF and func FF (the same paths)

   ========  ===========================================  ======================================  ========  ========
   Slack     Start                                        End                                     Cells     Wires
   ========  ===========================================  ======================================  ========  ========
   +8.9 ps   ``u_solver.u_hypwr.hyp_wdata[173]``          ``u_hyp_store.g_macro[0]`` write data    61.4 ps   13.2 ps
   +9.7 ps   ``u_solver.u_hypwr.hyp_wdata[75]``           ``u_hyp_store.g_macro[0]`` write data    63.4 ps   12.1 ps
   +10.3 ps  ``u_solver.u_hypwr.hyp_wdata[242]``          ``u_hyp_store.g_macro[0]`` write data    63.6 ps   12.5 ps
   +12.0 ps  ``u_solver.u_hypwr.hyp_wdata[249]``          ``u_hyp_store.g_macro[0]`` write data    61.6 ps   16.7 ps
   +12.1 ps  ``u_solver.u_hypwr.hyp_wdata[96]``           ``u_hyp_store.g_macro[0]`` write data    68.5 ps   11.4 ps
   ========  ===========================================  ======================================  ========  ========

The hold paths are the write data of hypothesis macro 0, whose clock the ECO
made later. They are limited by the SRAM's hold requirement from the kit's
typical-only view, so their slack is an estimate. The same five paths are the
worst in both modes at FF.

6 Sign-off run
==============

The whole of ``make signoff`` ran from a clean clone of commit d66186f, with
``build`` a link to an empty folder and ``SIGNOFF_ARGS=--record``, in 66
minutes on eight flow threads: synthesis to GDS with the ECO stage, the
hand-off views, the sign-off command and the project's own checks. The final
DEF and the hand-off LEF and Liberty were byte for byte equal to those of the
trial build from which the committed views came.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prestatyn_ransac: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures are given below against r05. Power and drop rest on the
kit's abstract SRAM views and the assumed SRAM power, so they are estimates.

.. table:: Sign-off and own-check figures

   =================================  ====================  =========================
   Figure                             r05                   r06
   =================================  ====================  =========================
   setup slack, func SS               +59.9 ps              +46.9 ps
   hold slack, worst                  +7.0 ps (shift FF)    +8.9 ps (func and shift FF)
   worst slew                         325.3 ps (fails)      244.9 ps
   mean clk arrival at SS             237 ps                233.5 ps
   clk port-register skew at SS       19.6 ps               31.6 ps
   tree check, insertion / skew, SS   291.3 / 72.7 ps       286.9 / 75.1 ps
   tree check, insertion / skew, FF   193.5 / 50.3 ps       182.7 / 42.0 ps
   worst SRAM window, SS              57.8 ps               72.6 ps (39.6 ps at FF)
   hold buffers / SLVT cells          1.95% / 4.4%          2.09% / 4.4%
   synthesized cells (sign-off)       61,944                61,356
   placed cells / cell area           70,980 / 10,346 um2   70,530 / 10,305 um2
   utilization                        53.9%                 53.8%
   wire length                        717,289 um            712,939 um
   routing violations, DRC            0, 0                  0, 0
   power on the workload              111.9 mW (estimate)   111.9 mW (estimate)
   static IR drop, VSS                1.61% (estimate)      1.61% (estimate)
   line / branch coverage             99.7% / 99.6%         99.7% / 99.6%
   mutants, all / control             96.7% / 80%           100% / 95%
   =================================  ====================  =========================

The setup slack is 13 ps lower than in r05 and within the 2% of the period
that the record allows. The worst setup paths are the scoring multipliers of
section 5, as before.

7 What was run and what was not
===============================

Run: the whole ``make signoff`` above (flow, ECO, hand-off views, every
sign-off check, the four-state reset check, the scan shift simulation of the
12 chains, the SRAM clock and tree checks at SS and FF, and the floorplan
check). The four-state reset check, scan shift simulation and floorplan check
passed; their figures are in the table above.

Not run or not judged: the sign-off command's antenna check has no rules for
this kit (the router's own antenna check found 0 violations), and its frozen,
levels and faults checks have nothing to judge in this configuration. The
DRC deck ran on 93 of the die's 462 windows, as the command chooses, and
ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins
without extracting devices. The SRAMs are black boxes in DRC and LVS. Mutant
111 survives (section 4). The hold figures and every figure through an SRAM
rest on the kit's typical-only SRAM views.
