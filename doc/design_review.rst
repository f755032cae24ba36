..
   ------------------------------------------------------------------
   design_review.rst
   Review findings of the plan and their cover
   ------------------------------------------------------------------

============================
PRESTATYN-RANSAC plan review
============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases (S1 to S4) came later from a
reading of the plan. Each finding is a case that fails on the plan as first
written. The table gives the fix and the test or run that covers it, with its
result in the latest run, r06.

.. table:: Review findings

   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | No.  | Failing case                             | Severity | Fix                                  | Cover                          |
   +======+==========================================+==========+======================================+================================+
   | R1   | A camera centre of (30000, 30000, 0)     | high     | Translation and camera-frame         | Bench run geometry passes      |
   |      | turned 45 degrees about z gives t = (0,  |          | coordinates are carried at 18 bits.  | (three scenes at the range     |
   |      | -42426, 0), and a point (30000, 0,       |          |                                      | limits, r06); programs and     |
   |      | 30000) turned -45 degrees about y has    |          |                                      | scoring unit tests pass both   |
   |      | depth 42426. Both overflow 16 bits.      |          |                                      | cases.                         |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R2   | NUM_HYP chosen for cell count alone      | high     | Throughput decides NUM_HYP first and | Bench run workload: 108,623    |
   |      | picks 128, which takes about 220,000     |          | the cell count second. NUM_HYP = 32  | cycles per problem against     |
   |      | cycles. The budget at 64 had no margin.  |          | is chosen; 128 misses the limit.     | 122,000 (r06, sign-off goals   |
   |      |                                          |          |                                      | pass).                         |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R3   | The record is called 80 bits but holds   | medium   | Records are packed into a continuous | Bench runs formats (N = 0 to   |
   |      | 96 bits of fields. A matcher that sends  |          | stream, five in six beats, defined   | 5, 1,023 and 1,025) and        |
   |      | one record a beat is misframed.          |          | bit by bit. The packing is to be     | workload (1,024, 1,229 beats)  |
   |      |                                          |          | confirmed with the matcher's owner.  | pass (r06).                    |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R4   | Keeping the larger of {1, 20, 3} and {1, | low      | The key holds the inverted index.    | Bench run ranking passes       |
   |      | 20, 5} picks hypothesis 5 against the    |          |                                      | (r06), with two cases that     |
   |      | lower-index rule.                        |          |                                      | catch a moved count update;    |
   |      |                                          |          |                                      | the ranking unit test covers   |
   |      |                                          |          |                                      | ties and invalid hypotheses    |
   |      |                                          |          |                                      | with high counts.              |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R5   | A clock gate closed at power-up keeps    | high     | Every clock gate is open while its   | Four-state reset check passes  |
   |      | its registers unknown through the whole  |          | domain is in reset.                  | (it fails on an unreset        |
   |      | reset.                                   |          |                                      | register); sign-off gatesim    |
   |      |                                          |          |                                      | passes from three random       |
   |      |                                          |          |                                      | starts and all ones (r06).     |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R6   | corr_last on beats 1 to 4 gives N below  | high     | A problem of fewer than four records | Bench run formats passes       |
   |      | 4, and the sampler never finds four      |          | returns a zero pose with too_few.    | (r06).                         |
   |      | distinct indices. N = 1,025 overwrites   |          | Records beyond 1,024 are discarded   |                                |
   |      | record 0.                                |          | and truncated is set.                |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R7   | Collinear or repeated samples, or a      | medium   | An invalid winner gives a zero pose  | Bench run degenerate passes    |
   |      | rank-deficient inlier set, give a zero   |          | with no_hypothesis. A low pivot or a | (r06); programs unit tests     |
   |      | pivot and a NaN pose with a normal       |          | non-finite value stops refinement,   | pass.                          |
   |      | status.                                  |          | and the last good pose is sent with  |                                |
   |      |                                          |          | refine_stopped.                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R8   | A reset synchronizer that asserts on the | medium   | The synchronizers assert             | Bench runs reset_core (two     |
   |      | clock lets the ports accept beats for up |          | asynchronously, and corr_ready,      | seeds), reset_apb and          |
   |      | to three edges into a reset.             |          | pose_valid and apb_pready are gated  | reset_both pass (r06).         |
   |      |                                          |          | by the synchronized reset.           |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R9   | A clock trunk driven from one end        | high     | A balanced binary trunk runs from    | The designed trunk was built   |
   |      | differs by about 120 ps between its      |          | the strip's centre to eight taps.    | and dropped; the tree check    |
   |      | first and last taps.                     |          |                                      | passes at both corners: 286.9  |
   |      |                                          |          |                                      | ps insertion, 75.1 ps skew at  |
   |      |                                          |          |                                      | SS (r06).                      |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R10  | A 50 ps SRAM clock lead plus 60 ps of    | medium   | The lead is 20 to 30 ps, and each    | Per-macro clock check passes   |
   |      | register spread puts an SRAM 110 ps from |          | SRAM's interface registers sit on    | at both corners; worst SRAM    |
   |      | its latest interface register.           |          | the SRAM's tap.                      | 72.6 ps from its registers at  |
   |      |                                          |          |                                      | SS (r06).                      |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R11  | irq timed on clk but driven from a pclk  | medium   | The interrupt status and enable are  | Sign-off slack and clocks      |
   |      | register leaves -30 ps before any logic. |          | held in the clk domain, and irq      | pass, port budgets included    |
   |      |                                          |          | comes from a clk register.           | (r06).                         |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R12  | 6,500 + 12,241 um2 on a 375 x 94 um core | low      | The outline is derived from the      | Outline fixed at 51.8% of the  |
   |      | is 53.2%, not 52%.                       |          | measured area at 52% and rounded to  | core; floorplan check passes,  |
   |      |                                          |          | the row and track grid.              | 53.8% routed (r06).            |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S1   | In test mode the APB and core registers  | high     | The shift mode times capture as      | Sign-off slack passes in mode  |
   |      | share clk through two trees, and a       |          | well: test_mode = 1, scan_en free,   | shift at SS, TT and FF: worst  |
   |      | capture path from the APB tree into a    |          | no crossing exceptions.              | hold +8.9 ps (r06).            |
   |      | core synchronizer is hold-checked in no  |          |                                      |                                |
   |      | mode.                                    |          |                                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S2   | A 32-hypothesis build of 139,209 cycles  | medium   | The limit is the smaller of 154,000  | Sign-off goal of 122,000       |
   |      | passes against 154,000 but misses 90,000 |          | and 90,000 + 1,000 x NUM_HYP, used   | cycles; bench run workload     |
   |      | + 32,000.                                |          | for the choice of size, in the       | gives 108,623 (r06).           |
   |      |                                          |          | testbench and in the sign-off goal.  |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S3   | A slow host reads a list that the next   | medium   | Two lists at their own addresses,    | Bench run lists passes (r06).  |
   |      | problem overwrites part-way, with        |          | each with a problem number and a     |                                |
   |      | nothing to show it.                      |          | valid flag cleared before it is      |                                |
   |      |                                          |          | overwritten. The problem number is   |                                |
   |      |                                          |          | also in the pose status.             |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S4   | A map point at the camera centre passes  | medium   | Every test requires a positive       | Bench run degenerate passes (a |
   |      | a cross-multiplied test as 0 <= 0, and   |          | depth: ZMIN (at least 1) in scoring, | point at the camera centre,    |
   |      | refinement then divides by zero.         |          | above 1 map unit in the solver.      | r06); scoring and programs     |
   |      |                                          |          | Refinement goes on only while every  | unit tests pass.               |
   |      |                                          |          | pivot is above threshold and every   |                                |
   |      |                                          |          | value is finite.                     |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+

2 Revision B
============

The revision B layout of release 2.0 was reviewed in the same way, by one
reviewer who had the requirements and the plan's section on the revision.
The table gives each finding with its fix and its cover in runs r12 to
r19.

.. table:: Review findings of revision B

   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | No.  | Failing case                             | Severity | Fix                                  | Cover                          |
   +======+==========================================+==========+======================================+================================+
   | R13  | Release 1.1 handed 205 tracks of         | medium   | The ROM (fan-in of the instruction   | Overflow by region at the end  |
   |      | overflow to the router, some over the    |          | register, 7,174 cells) is padded by  | of global routing: 24 edges    |
   |      | sequence ROM at 45 to 60% density under  |          | 4 sites a side and keeps no spare    | over the ROM in the baseline,  |
   |      | two straps. Moving only the list macros  |          | group within 5 um of its box. Its    | none in J1 (r12), none in r15, |
   |      | leaves the ROM's share, and spares       |          | box density fell from 52.7% to       | none anywhere in r19 (own      |
   |      | spread by cell count would add to it.    |          | 29.1%.                               | overflow check passes).        |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R14  | A rule that bans strap via stacks in     | medium   | Every row keeps its feed through the | Sign-off grid and ir checks    |
   |      | every pin channel leaves the west band's |          | M2 to M5 stacks. No M5 to M8 stack   | pass, worst drop 2.19% (r19);  |
   |      | rows with no feed, and one that allows   |          | stands in the 2 um in front of a pin | CI's early run and its supply  |
   |      | drops only at a macro's supply pins      |          | face or over the 8 um of a macro     | check pass; overflow by region |
   |      | allows them anywhere.                    |          | behind it, but one strap pitch of    | (r12, r17, r19).               |
   |      |                                          |          | every macro keeps its stacks, and    |                                |
   |      |                                          |          | only the logic has stacks on every   |                                |
   |      |                                          |          | other M8 strap alone. Cleared        |                                |
   |      |                                          |          | further, the narrow macros dropped   |                                |
   |      |                                          |          | 21% and 3.6% (r13). Over the logic   |                                |
   |      |                                          |          | and the first bank column the stacks |                                |
   |      |                                          |          | keep two of their six cut rows       |                                |
   |      |                                          |          | (r17).                               |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R15  | An aim of +55 ps equal to the repair     | medium   | Setup repair runs at a 70 ps margin. | Sign-off setup slack +95.3 ps  |
   |      | margin leaves 0.6 ps for the loss        |          | The aim is a goal of the block's     | at SS in func, goal passed;    |
   |      | between repair and extracted sign-off,   |          | sign-off configuration               | SLVT 6.1%, hold buffers 2.11%  |
   |      | which was 6.2 ps on hold in release 1.1. |          | (setup_slack_ns at least 0.055), and | of the function's cell area    |
   |      |                                          |          | SLVT share and hold-buffer area are  | (r19).                         |
   |      |                                          |          | reported by the clock tree check in  |                                |
   |      |                                          |          | every run.                           |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R16  | About 90 spare flops with tied inputs on | medium   | Spare flops are SDFH scan flops on   | Scan shift simulation through  |
   |      | no chain break full scan, and the chain  |          | clk and scan_en, data tied low,      | 12 chains of 965 to 968 flops; |
   |      | check finds scan cells off every chain.  |          | spliced into the chain link nearest  | floorplan check of the chains; |
   |      |                                          |          | them while the chains stay within    | sign-off structure check       |
   |      |                                          |          | two flops of each other. Spares are  | (r19).                         |
   |      |                                          |          | counted apart from the function's    |                                |
   |      |                                          |          | cells.                               |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R17  | List pins facing west at the die edge    | low      | Both places were built to global     | Overflow and wire of both      |
   |      | lead about 148 nets up to 120 um round   |          | routing. The west edge, pins facing  | places (r12); the SRAM clock   |
   |      | through the middle band, about 15,000 um |          | east into a 7.8 um channel behind    | check measures both list       |
   |      | of added wire, and may widen the list    |          | the hypothesis macros, gave 21       | macros like every other macro, |
   |      | macros' clock windows.                   |          | tracks of overflow and 1.0% more     | worst window 25.4 ps at SS     |
   |      |                                          |          | wire, against 111 tracks and 3.7% at | (r19).                         |
   |      |                                          |          | a core edge, and was chosen.         |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+

3 Release 2.1
=============

The metal-only change of release 2.1 was reviewed by one reviewer who had the
requirements and the plan's section on the change. The table gives each
finding with its fix and its cover in runs r21 and r22.

.. table:: Review findings of release 2.1

   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | No.  | Failing case                             | Severity | Fix                                  | Cover                          |
   +======+==========================================+==========+======================================+================================+
   | R18  | Register-block cells in or near the west | medium   | Each connection's length is listed   | Net table and routed lengths   |
   |      | band lie 50 um or more from the nearest  |          | with its spare, and a wire over      | of the ECO stage (r22); sign-  |
   |      | spare group, and a 155 um wire driven by |          | about 100 um is to be driven by a    | off electrical check of the    |
   |      | a size-1 spare gate has a rise           |          | spare BUFx2. The 2.0 layout placed   | change passes (r22); every     |
   |      | transition of about 400 ps at SS, over   |          | the register block at x 60 to 70 um, | output's arrival against 2.0   |
   |      | the 320 ps limit.                        |          | beside group 3, and no connection of | in the ECO stage (r22).        |
   |      |                                          |          | the change is longer than 60 um, so  |                                |
   |      |                                          |          | no buffer was needed. A long branch  |                                |
   |      |                                          |          | on the QN of a beat register slowed  |                                |
   |      |                                          |          | pose_data[52] by 99 ps (r21); the    |                                |
   |      |                                          |          | bit is now read after that output's  |                                |
   |      |                                          |          | buffer.                              |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R19  | A routed M1 shape on a spare's tie net   | medium   | The routed shapes per layer on the   | Frozen check of the change     |
   |      | or on a net the change cuts would, with  |          | 25 nets that the change cuts or      | passes (r22); the GDS          |
   |      | M1 frozen, forbid the cut and leave an   |          | extends were counted in the 2.0      | comparison finds M1 unchanged  |
   |      | input tied.                              |          | layout first: no M1 wire, but 230 V1 | in its merged geometry and M2  |
   |      |                                          |          | cuts, whose lower enclosures the     | to M7 with V1 to V6 changed    |
   |      |                                          |          | frozen check reads as M1. M1 is      | (r22).                         |
   |      |                                          |          | therefore not frozen, and V7, M8, V8 |                                |
   |      |                                          |          | and M9 are.                          |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R20  | With a registered pose event, a W1C      | low      | Section 4.3 of the interface         | Patched bench run registers    |
   |      | strobe in the accept cycle clears the    |          | specification gives, for bits 0 to 2 | puts the clear in the accept   |
   |      | bit before the set, and irq drops for    |          | alike, the cycle of the set relative | and in the event cycle for     |
   |      | one cycle.                               |          | to the accept cycle and which clear  | each bit and checks irq cycle  |
   |      |                                          |          | cycle the set wins over, and the     | by cycle (r22); register-block |
   |      |                                          |          | requests-that-meet table gives both  | unit bench.                    |
   |      |                                          |          | cases.                               |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R21  | A 2.0 driver that writes 0xFFFFFFFF to   | low      | Reserved bits must be written 0, and | Patched bench writes           |
   |      | IRQ_ENABLE and clears with 0x3 leaves    |          | software enables bit 2 only on       | 0xFFFFFFFF to IRQ_ENABLE,      |
   |      | bit 2 set on a 2.1 part, so irq stays    |          | VERSION[31:8] 0x000102 or more, as   | clears with 0x3 and checks     |
   |      | high.                                    |          | the interface specification and the  | that irq stays high until bit  |
   |      |                                          |          | integration notes say.               | 2 is cleared (r22).            |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+

4 Release 3.0
=============

The plan of release 3.0, the 1 GHz speed grade, was reviewed as well. The
table gives each finding with its fix and the test or run that covers it.
The covers give the runs of release 3.0 that close each finding.

.. table:: Review findings of release 3.0

   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | No.  | Failing case                             | Severity | Fix                                  | Cover                          |
   +======+==========================================+==========+======================================+================================+
   | R22  | The register-to-register budget and the  | medium   | The budget is about 810 ps           | Run r24 listed 180 endpoints   |
   |      | slack screen are set for 0 ps, not for   |          | (specification section 13.1). Every  | under +35 ps on the 2.0 layout |
   |      | the +20 ps aim. With 850 ps of logic and |          | path under 131 ps of slack in the    | timed at 1.000 ns, by unit,    |
   |      | wire a path at SS arrives at (55 + 850)  |          | 2.0 sign-off is screened, and paths  | depth and wire, and decided    |
   |      | x 1.05 = 950 ps, and with 20 ps of setup |          | into SRAM inputs with the SRAM       | the FMA and scoring changes.   |
   |      | and 10 ps of clock derate it needs 980   |          | clock's lead added. The first placed | Placed slack was +52.4 ps      |
   |      | ps against the 965 ps available. It      |          | run lists every endpoint below +20   | (r25) and +20.9 ps (r26)       |
   |      | misses by 15 ps, 35 ps short of the aim. |          | ps plus the measured loss.           | before the freeze. The         |
   |      | A path at +125 ps in the 2.0 sign-off    |          |                                      | sign-off goal of +20 ps holds  |
   |      | ends at +14 ps at 1.000 ns, is on no     |          |                                      | at +86.4 ps (r29).             |
   |      | list of paths under 111 ps, and misses   |          |                                      |                                |
   |      | the aim too.                             |          |                                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R23  | It is not said which strip is kept. Read | low      | Both strips are named: the 8 um      | The floorplan check passes in  |
   |      | as an 8 um via-free strip at every       |          | cell-free strip in front of the      | continuous integration and in  |
   |      | macro, the 8 um strip would take up to   |          | hypothesis pin faces, and the 2 um   | run r29. The static drop is    |
   |      | 16 um of strap via stacks from the east  |          | via-free strips in front of every    | 2.30% in run r29 against 2.19% |
   |      | banks' shared pin channels, where 32 of  |          | macro pin face, as released in 2.0.  | in release 2.1.                |
   |      | the 43 mW of SRAM power is drawn.        |          |                                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R24  | A bound on the solver's cycles per       | low (no  | Section 5 of the specification       | None needed at NUM_HYP 32; the |
   |      | hypothesis at NUM_HYP 128 worked out     | effect   | states the target as 90,000 + 1,000  | sustained bench run measures   |
   |      | from a fixed target is too tight,        | at       | x NUM_HYP, at most 154,000, and      | the cycles of the built size.  |
   |      | because the target grows with the batch, | NUM_HYP  | works a bound out from the target of |                                |
   |      | by 1,000 cycles per hypothesis.          | 32)      | the size in question.                |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+

5 Release 3.1
=============

The plan of release 3.1, the power recovery at 1 GHz, was reviewed by one
reviewer who had the requirements and the plan's section on the release.
The table gives each finding with its fix and the test or run that covers
it.

.. table:: Review findings of release 3.1

   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | No.  | Failing case                             | Severity | Fix                                  | Cover                          |
   +======+==========================================+==========+======================================+================================+
   | R25  | An enable added for power gives mutants  | medium   | The clock-gate bench asserts, for    | The clock-gate bench           |
   |      | that no port shows. A stage register is  |          | every register group given an enable | (tests/unit/gating) in make    |
   |      | given its upstream valid as enable, and  |          | for power, that the group holds its  | test, with its planted faults; |
   |      | the mutant that holds that enable at 1   |          | value in every cycle in which its    | the sign-off mutant check,     |
   |      | is the 3.0 RTL, which passes the locked  |          | enable is low. The bench is seen to  | which replaces the mutants of  |
   |      | testbench.                               |          | fail with each enable held at 1.     | a power-saving enable by       |
   |      |                                          |          |                                      | proof, passed in run r33.      |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R26  | Inferred gates on the SRAM interface     | medium   | The 31 interface register groups,    | Per-macro SRAM clock check at  |
   |      | registers delay those registers against  |          | those that the SRAM clock check      | SS and FF in make signoff:     |
   |      | the ungated SRAM clock and move the SRAM |          | pairs with each macro, are kept out  | every macro passes, worst      |
   |      | windows.                                 |          | of inference (specification section  | window 28.0 ps at SS and 24.1  |
   |      |                                          |          | 14.3).                               | ps at FF (run r33).            |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R27  | Threshold-voltage recovery planned       | medium   | Only data-path cells move, with a    | Sign-off setup goal met at     |
   |      | without the loss between the flow and    |          | margin of the aim plus 10 ps. Every  | +35.9 ps; own clock tree check |
   |      | extracted sign-off, and on clock cells   |          | clock-network cell stays as built.   | at SS and FF, skew 39.1 and    |
   |      | as well, can take paths under the setup  |          | Setup and hold are timed again in    | 26.3 ps; hold at FF +16.5 ps   |
   |      | aim and change the clock tree.           |          | both modes, and swaps under the      | in func and +8.3 ps in shift   |
   |      |                                          |          | margins are undone.                  | (run r33).                     |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R28  | The cycle target is named as release     | low      | The target is release 3.0's measured | The sustained bench run gives  |
   |      | 2.1's.                                   |          | 108,623 cycles per problem (run      | 108,623 cycles per problem in  |
   |      |                                          |          | r29), with no cycle added.           | the release build (run r33).   |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R29  | The crossing bound, 1,100 ps, was over   | low      | The bound is derived again for the   | make crossing-paths on the 3.0 |
   |      | one period throughout release 3.0.       |          | period of 1.000 ns, which gives 965  | database at SS (worst clk to   |
   |      |                                          |          | ps (specification section 2.1), and  | pclk 356.9 ps, slack 563.0 ps; |
   |      |                                          |          | the released 3.0 database is timed   | pclk to clk 328.4 ps, slack    |
   |      |                                          |          | against it.                          | 587.2 ps; worst reset path     |
   |      |                                          |          |                                      | slack 778.5 ps); sign-off      |
   |      |                                          |          |                                      | timing of 3.1 with the new     |
   |      |                                          |          |                                      | bound passes (run r33).        |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
