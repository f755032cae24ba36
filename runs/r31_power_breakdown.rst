..
   ------------------------------------------------------------------
   r31_power_breakdown.rst
   Power breakdown of the release 3.0 layout
   ------------------------------------------------------------------

=============================================
Run r31: power breakdown of release 3.0
=============================================

Run r31 breaks down the power of the release 3.0 layout of run r29 on the
sign-off power check's own workload, netlist, TT parasitics and Liberty
files, as that check left them in its output folder. The command was the
one that ``make power-breakdown`` runs, on the r29 sign-off folder:

.. code-block:: text

   POWER_SIGNOFF_DIR=<r29 sign-off folder> POWER_WORK=<build>/work \
     openroad -no_splash -no_init -threads 4 -exit checks/power_breakdown.tcl
   python3 checks/power_breakdown.py --signoff <r29 sign-off folder> --work <build>/work \
     --limits signoff/prestatyn_ransac.limits.toml --report <build>/breakdown.txt --json <build>/breakdown.json

The timer script loads the design as the power check does, computes every
instance's power as signed off, and then computes every register and SRAM
again twice: with its clock pin's density at zero (duty kept) and with its
outputs' density at zero. The three runs took about 10 minutes. The tables
are written by the Python script in half a minute.

SRAM figures rest on the kit's abstract SRAM views and on the assumed SRAM
powers of the specification, so they are estimates. Every other figure is the
timer's Liberty power at TT on the workload of the sign-off.

1 Total
=======

The breakdown adds up to the sign-off figure exactly, so no difference
needs explaining.

.. table:: Total against the sign-off figure

   ============================================  ============
   Figure                                        mW
   ============================================  ============
   Liberty power of all instances                77.356
   instances.tsv of the sign-off                 77.356
   SRAM Liberty power, 20 macros (estimate)      56.392
   SRAM assumed power (estimate)                 43.000
   SRAM share (estimate)                         99.392
   sign-off ``macro_power_mw``                   99.392
   breakdown total                               120.356
   sign-off ``power_mw``                         120.356
   difference                                    +0.000 (0.000%)
   logic power, ``power_mw`` less SRAM share     20.964
   ============================================  ============

The assumed SRAM power is 8 x 2.5 + 10 x 1.5 + 2 x 4.0 = 43.0 mW over the
8 macros of 256x64, 10 of 256x32 and 2 of 64x256, and ``macro_power_mw``
less the macros' Liberty power in ``instances.tsv`` is the same 43.0 mW.
The largest difference of one instance against ``instances.tsv`` is 0 W.

2 Power by class
================

The clock network was traced from ``clk`` and ``pclk`` through buffers,
inverters, the four unit clock gates and the APB clock mux
(``u_apb_clock.u_mux``, an AO22x2) to all 12,047 register clock pins and
all 20 SRAM clock pins. No register was left unreached, and the clock
reaches no data pin. Release 3.0 has no inferred clock gate.

The register clock-pin share needs two runs in OpenSTA. The timer weighs an
output pin's internal power by the density of its related clock pin, so a
silent clock pin also silences the CLK to QN arcs. The clock pin's own
share is therefore the power with silent outputs less the power with a
silent clock. A silent clock alone drops 10.461 mW from the registers, of
which 0.347 mW are the output arcs and 10.114 mW the clock pins.

.. table:: Power by class, mW, share of the 20.964 mW of logic

   ======================================  ======  ========  =========  =======  ========
   Class                                   Cells   Internal  Switching  Total    Of logic
   ======================================  ======  ========  =========  =======  ========
   clock tree buffers and inverters        598     2.001     3.859      5.860    28.0%
   unit clock gates                        4       0.003     0.002      0.004    0.0%
   inferred clock gates                    0                            0.000    0.0%
   clock mux                               1       0.000     0.000      0.001    0.0%
   register clock pins                     12,047  10.114               10.114   48.2%
   SRAM clock pins (estimate)              20      53.800               53.800
   register internal without clock pin     12,047  0.434                0.434    2.1%
   register output switching                                 0.258      0.258    1.2%
   combinational logic                     64,865  1.389     2.812      4.200    20.0%
   SRAM other pins (estimate)              20      0.003     0.011      0.014
   leakage, standard cells                                              0.093    0.4%
   leakage, SRAM macros (estimate)                                      2.578
   ======================================  ======  ========  =========  =======  ========

The clock network with the register clock pins takes 15.98 mW, 76% of the
logic power. The tree row (5.865 mW with gates and mux, 5.882 mW with their
leakage) agrees with the sign-off's ``clock_power_mw`` of 5.882 mW. Nearly
all the SRAMs' Liberty power is on their clock pins, because the views give
the other pins almost no energy.

3 Power by unit
===============

Cells with a hierarchical name belong to its first instance name. The
64,186 cells without one (``_069452_``, the repair's buffers) are
attributed by connectivity: each load votes for its unit, a load without a
unit passes its votes on in equal shares, and the cell goes to the unit with
the most votes. 64,053 were placed by their fanout, 119 by their drivers,
and 14 (tie cells) stay unattributed.

.. table:: Power by unit, mW, logic including leakage

   =====================  ======  ===============  ==========  ========  ===============
   Unit                   Cells   Reg. clock pins  Logic       Of logic  SRAM (estimate)
   =====================  ======  ===============  ==========  ========  ===============
   u_solver               44,497  7.159            11.889      56.7%
   of which u_fma         4,924   0.877            2.404       11.5%
   clock network          636                      5.882       28.1%
   u_corr_store           3,443   0.551            0.594       2.8%      45.115
   u_ctrl                 1,757   0.510            0.513       2.4%
   u_hyp_store            2,886   0.461            0.465       2.2%      5.638
   u_sampler              1,348   0.311            0.313       1.5%
   u_pose_out             1,295   0.302            0.309       1.5%
   u_score                13,383  0.057            0.216       1.0%
   u_load                 1,359   0.202            0.208       1.0%
   u_csr                  764     0.152            0.152       0.7%
   spare cells            839     0.126            0.131       0.6%
   u_list_store           601     0.129            0.131       0.6%      5.639
   u_cdc                  815     0.129            0.130       0.6%
   u_rank                 3,520   0.020            0.024       0.1%
   other (resets, tie)    43      0.003            0.004       0.0%
   =====================  ======  ===============  ==========  ========  ===============

The units add up to 20.964 mW of logic and 56.392 mW of SRAM Liberty power.

4 Threshold voltage and hold cells
==================================

The table gives power and cell count by threshold voltage.

.. table:: Power by threshold voltage, mW

   ===========  ======  ========  ======  =======  ========
   Flavour      Cells   Of cells  Total   Leakage  Of logic
   ===========  ======  ========  ======  =======  ========
   RVT          63,412  81.8%     12.978  0.008    61.9%
   LVT          8,425   10.9%     1.336   0.009    6.4%
   SLVT         5,678   7.3%      6.651   0.077    31.7%
   ===========  ======  ========  ======  =======  ========

The hold cells are the HB1 to HB4 cells and the buffers that hold repair
names ``hold<N>``. The repair's 4,171 cells match the tree check's count.

.. table:: Hold cells, mW

   ======================================  =====  =====  ========
   Cells                                   Count  Total  Of logic
   ======================================  =====  =====  ========
   HB1 to HB4, hold repair                 2,926  0.018  0.08%
   HB1 to HB4, other repair buffers        306    0.010  0.05%
   hold repair BUFx2                       1,133  0.016  0.07%
   hold repair BUFx4                       112    0.003  0.01%
   all                                     4,477  0.046  0.22%
   ======================================  =====  =====  ========

5 Register groups by enable activity
====================================

Of the 12,047 registers, 9,374 have an enable, 2,569 are loaded on every
cycle and 104 are spare flops. The enable activity was resolved
structurally for 8,766 of the 9,374 enable registers: the D pin is traced
back through buffers and inverters to its data cell (an AO32 for 7,104 of
them), the one product term that holds the register's own output gives the
hold condition, and the hold duty is the product of the duties of the
term's other inputs, taken as independent. The other 608 are unresolved
(567 whose own output does not reach the data cell directly, 41 with more
or fewer than one hold term). Only one resolved register toggles its output
more often per cycle than its enable activity allows.

.. table:: Enable registers by enable activity, mW

   ===============  =====  =====  ==========
   Enable activity  Bits   Power  Clock pins
   ===============  =====  =====  ==========
   0% to 5%         8,744  7.950  7.912
   5% to 10%        9      0.001  0.000
   10% to 25%       3      0.003  0.003
   25% to 50%       0      0.000  0.000
   50% to 100%      10     0.012  0.011
   unresolved       608
   ===============  =====  =====  ==========

183 groups of 9,278 bits lie under 25% enable activity, with 8.484 mW of
power and 8.445 mW on their clock pins. The largest are listed below.

.. table:: Largest register groups under 25% enable activity, mW

   ==========================  =====  ========  ======  ======  ==========
   Group                       Bits   Resolved  Enable  Power   Clock pins
   ==========================  =====  ========  ======  ======  ==========
   u_solver.u_regfile.file     4,096  4,059     0.6%    4.272   4.248
   u_solver.u_fetch.slots      640    640       0.1%    0.660   0.659
   u_pose_out.beat             256    195       0.0%    0.293   0.292
   u_solver.u_hypwr.hyp_wdata  256    208       0.0%    0.268   0.268
   u_hyp_store.rdata0          198    198       0.1%    0.223   0.223
   u_hyp_store.capture         198    6         0.1%    0.223   0.223
   u_corr_store.buffer_data    192    192       1.7%    0.218   0.215
   u_solver.u_fetch.pose       198    198       0.0%    0.207   0.207
   u_corr_store.a_record       96     96        2.7%    0.111   0.109
   u_solver.u_fetch.indices    80     10        0.1%    0.090   0.090
   ==========================  =====  ========  ======  ======  ==========

The 196 groups without an enable hold 2,569 bits and 2.095 mW, 1.439 mW of
it on clock pins. The FMA's stage registers lead, and they toggle a third of
their bits each cycle.

.. table:: Largest register groups without enable, mW

   ================================  ====  =====  ==========  =================
   Group                             Bits  Power  Clock pins  Toggles per cycle
   ================================  ====  =====  ==========  =================
   u_solver.u_fma.s2_addend_term     75    0.147  0.077       0.403
   u_solver.u_fma.s3_sum             77    0.135  0.080       0.336
   u_solver.u_fma.s3_negated         76    0.133  0.078       0.372
   u_solver.u_fma.s4_magnitude       75    0.125  0.079       0.264
   u_solver.u_fma.s2_product_sum     48    0.085  0.050       0.339
   u_solver.ir                       49    0.072  0.053       0.152
   u_solver.u_fma.s2_product_carry   48    0.068  0.052       0.159
   u_solver.u_fma.out_result         32    0.068  0.033       0.379
   u_solver.dst_pipe                 42    0.064  0.044       0.285
   u_load.wr_record                  96    0.057  0.056       0.005
   ================================  ====  =====  ==========  =================

6 Where logic power can be recovered
====================================

The clock pins of the enable groups are the largest share of logic power.
The groups under 25% enable activity spend 8.4 mW on clock pins, 40% of the
logic power, and 8.40 mW of it while their enable is off. Gating them,
above all the solver's register file (4.25 mW at 0.6%) and its fetch slots
(0.66 mW), would remove most of that and part of the tree below the gates,
less the new gates' own power. The figure is an upper bound, because the
enable activity rests on the independence assumption above.

The pipeline registers loaded on every cycle are a smaller lever. Their
clock pins take 1.44 mW in all. The FMA's stage registers (828 bits,
1.35 mW) toggle 15% to 40% of their bits per cycle. The FMA's valid chain
is high in 61% of the cycles while the solver's clock runs in 93%, so about
a third of their loads carry no valid operation, and an enable on the
stage's valid stops them then. The 145 groups that
toggle under 5% of their bits per cycle (1,647 bits, among them
``u_load.wr_record``, ``u_load.beat_data`` and the FMA's override values)
spend 0.47 mW on clock pins, which an enable written into the RTL and
gating could recover.

Threshold voltage does not matter at TT. All standard cells leak 0.093 mW,
0.077 mW of it in SLVT cells, and the SLVT share of dynamic power (6.65 mW)
is the clock tree's, whose SLVT buffers set the insertion delay. Hold cells
take 0.046 mW (0.22%), nothing worth recovering.

7 Checks and what was not done
==============================

The tool reads the sign-off folder's ``power.tcl``, ``ports.sdc``,
``activity.tcl``, ``instances.tsv`` and ``report.json`` and fails with a
message on a missing file, section or unparsed line. On a copy of the r29
folder without ``activity.tcl`` the timer script stopped with the line
below and exit status 1. A copy whose ``activity.tcl`` had one damaged line
was refused by the Python script with exit status 1.

.. code-block:: text

   POWER BREAKDOWN FAIL: missing input .../prestatyn_ransac/activity/activity.tcl

The enable estimate of the inferred-gate case (a group per inferred gate,
its enable the duty of the gate's ENA pin) has no layout to run on yet,
because release 3.0 has no inferred gate. Glitch power is not in the
workload's activity, as the sign-off notes.
