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
written. The table gives the fix and the test or run that covers it.

.. table:: Review findings

   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | No.  | Failing case                             | Severity | Fix                                  | Cover                          |
   +======+==========================================+==========+======================================+================================+
   | R1   | A camera centre of (30000, 30000, 0)     | high     | Translation and camera-frame         | bench run geometry; programs   |
   |      | turned 45 degrees about z gives t = (0,  |          | coordinates are carried at 18 bits.  | and scoring unit tests         |
   |      | -42426, 0), and a point (30000, 0,       |          |                                      |                                |
   |      | 30000) turned -45 degrees about y has    |          |                                      |                                |
   |      | depth 42426. Both overflow 16 bits.      |          |                                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R2   | NUM_HYP chosen for cell count alone      | high     | Throughput decides NUM_HYP first and | bench run workload (FIGURE     |
   |      | picks 128, which takes about 220,000     |          | the cell count second. The budget at | cycles_per_problem)            |
   |      | cycles. The budget at 64 had no margin.  |          | 64 is 141,348 cycles.                |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R3   | The record is called 80 bits but holds   | medium   | Records are packed into a continuous | bench run formats              |
   |      | 96 bits of fields. A matcher that sends  |          | stream, five in six beats, defined   |                                |
   |      | one record a beat is misframed.          |          | bit by bit. The packing is to be     |                                |
   |      |                                          |          | confirmed with the matcher's owner.  |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R4   | Keeping the larger of {1, 20, 3} and {1, | low      | The key holds the inverted index.    | bench run ranking; ranking     |
   |      | 20, 5} picks hypothesis 5 against the    |          |                                      | unit test                      |
   |      | lower-index rule.                        |          |                                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R5   | A clock gate closed at power-up keeps    | high     | Every clock gate is open while its   | four-state simulation after    |
   |      | its registers unknown through the whole  |          | domain is in reset.                  | reset; gate-level runs from    |
   |      | reset.                                   |          |                                      | random and all-ones starts     |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R6   | corr_last on beats 1 to 4 gives N below  | high     | A problem of fewer than four records | bench run formats              |
   |      | 4, and the sampler never finds four      |          | returns a zero pose with too_few.    |                                |
   |      | distinct indices. N = 1,025 overwrites   |          | Records beyond 1,024 are discarded   |                                |
   |      | record 0.                                |          | and truncated is set.                |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R7   | Collinear or repeated samples, or a      | medium   | An invalid winner gives a zero pose  | bench run degenerate; programs |
   |      | rank-deficient inlier set, give a zero   |          | with no_hypothesis. A low pivot or a | unit tests                     |
   |      | pivot and a NaN pose with a normal       |          | non-finite value stops refinement,   |                                |
   |      | status.                                  |          | and the last good pose is sent with  |                                |
   |      |                                          |          | refine_stopped.                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R8   | A reset synchronizer that asserts on the | medium   | The synchronizers assert             | bench run reset_core           |
   |      | clock lets the ports accept beats for up |          | asynchronously, and corr_ready,      |                                |
   |      | to three edges into a reset.             |          | pose_valid and apb_pready are gated  |                                |
   |      |                                          |          | by the synchronized reset.           |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R9   | A clock trunk driven from one end        | high     | A balanced binary trunk runs from    | clock skew and insertion       |
   |      | differs by about 120 ps between its      |          | the strip's centre to eight taps.    | script at both corners         |
   |      | first and last taps.                     |          |                                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R10  | A 50 ps SRAM clock lead plus 60 ps of    | medium   | The lead is 20 to 30 ps, and each    | per-macro clock report at both |
   |      | register spread puts an SRAM 110 ps from |          | SRAM's interface registers sit on    | corners                        |
   |      | its latest interface register.           |          | the SRAM's tap.                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R11  | irq timed on clk but driven from a pclk  | medium   | The interrupt status and enable are  | sign-off port budget of irq    |
   |      | register leaves -30 ps before any logic. |          | held in the clk domain, and irq      |                                |
   |      |                                          |          | comes from a clk register.           |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | R12  | 6,500 + 12,241 um2 on a 375 x 94 um core | low      | The outline is derived from the      | utilization check in CI        |
   |      | is 53.2%, not 52%.                       |          | measured area at 52% and rounded to  |                                |
   |      |                                          |          | the row and track grid.              |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S1   | In test mode the APB and core registers  | high     | The shift mode times capture as      | sign-off timing of mode shift  |
   |      | share clk through two trees, and a       |          | well: test_mode = 1, scan_en free,   | at both corners                |
   |      | capture path from the APB tree into a    |          | no crossing exceptions.              |                                |
   |      | core synchronizer is hold-checked in no  |          |                                      |                                |
   |      | mode.                                    |          |                                      |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S2   | A 32-hypothesis build of 139,209 cycles  | medium   | The limit is the smaller of 154,000  | bench run workload;            |
   |      | passes against 154,000 but misses 90,000 |          | and 90,000 + 1,000 x NUM_HYP, used   | specification section 5        |
   |      | + 32,000.                                |          | for the choice of size, in the       |                                |
   |      |                                          |          | testbench and in the sign-off goal.  |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S3   | A slow host reads a list that the next   | medium   | Two lists at their own addresses,    | bench run lists                |
   |      | problem overwrites part-way, with        |          | each with a problem number and a     |                                |
   |      | nothing to show it.                      |          | valid flag cleared before it is      |                                |
   |      |                                          |          | overwritten. The problem number is   |                                |
   |      |                                          |          | also in the pose status.             |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
   | S4   | A map point at the camera centre passes  | medium   | Every test requires a depth of at    | bench run degenerate; scoring  |
   |      | a cross-multiplied test as 0 <= 0, and   |          | least ZMIN (at least 1). Refinement  | unit test                      |
   |      | refinement then divides by zero.         |          | goes on only while every pivot is    |                                |
   |      |                                          |          | above threshold and every value is   |                                |
   |      |                                          |          | finite.                              |                                |
   +------+------------------------------------------+----------+--------------------------------------+--------------------------------+
