..
   ------------------------------------------------------------------
   specification.rst
   PRESTATYN-RANSAC block specification
   ------------------------------------------------------------------

=====================================
PRESTATYN-RANSAC block specification
=====================================

1 Design
========

PRESTATYN-RANSAC computes the absolute pose of a headset camera from up to
1,024 2D-3D correspondences. It relocalizes the camera against the local map
and has one instance in the SoC. It is one flat ASAP7 block, ``prestatyn_ransac``,
clocked at 1 GHz, with 20 SRAM macros and 62,383 standard cells in the
synthesized netlist of release 2.0 (61,964 at the first RTL freeze). The plan
estimated about 50,000 cells from the data path before the RTL existed. The
solver's register file and sequence ROM, sized later by the compiled
programs, account for most of the difference (section 5).

Release 3.0 is the 1 GHz speed grade of the block, with the function of
release 2.1 in the outline and with the pins of release 2.0 (section 13).
Release 2.1 remains the 900 MHz part. Release 3.1 recovers logic power at
the 1 GHz speed grade, with the function, pins and outline of release 3.0
(section 14). Releases 3.2 to 3.4 repair the solver's P3P program and keep
the rest of release 3.1 (section 15).

A problem arrives on the north edge from the feature matcher and is written
into one of two correspondence buffers. While it is solved, the next problem
loads into the other buffer. The sampler draws quadruples of correspondences,
and the FP32 solver turns each quadruple into one pose hypothesis: it solves
P3P from the first three, keeps the root that best fits the fourth, and
refines and checks that root on the three distances. The scoring pipeline and
the ranking network then halve the batch in every round until one hypothesis
is left. The inlier pass lists the winner's inliers, the solver refines the
pose with three Gauss-Newton iterations, and the result leaves on the south
edge to the sensor-fusion block as four 64-bit beats.

The ports, registers and reset rules are given in the PRESTATYN-RANSAC
interface specification. This document gives the internal organization, the
derived sizes and the implementation plan.

2 Clocks, modes and resets
==========================

The block has two clocks and two modes. The names below are used unchanged in
the RTL, the constraints, the flow and the sign-off configuration.

.. table:: Clocks

   ========  ======  ===================================  =========================================
   Clock     Port    Period                               Use
   ========  ======  ===================================  =========================================
   clk       clk     1.000 ns (func), 10 ns (shift)       every core register and all 20 SRAMs
   pclk      pclk    5.0 ns                               APB side of the register crossing
   ========  ======  ===================================  =========================================

Mode ``func`` times both clocks at their functional periods. Releases 2.0
and 2.1 time ``clk`` at 1.111 ns (900 MHz) in this mode. Mode ``shift``
times scan shift at 100 MHz. With ``test_mode`` = 1 a test clock mux feeds
``clk`` to the APB-side registers, so every scan chain shifts on one clock
and needs no lockup latch.

Both resets are asynchronous and active low. ``rst_n`` resets the ``clk``
domain and ``presetn`` the ``pclk`` domain. Each passes a two-flop reset
synchronizer in its own domain that asserts asynchronously and releases on the
clock. These four flops are the only registers with an asynchronous clear and
the only ones left out of scan. Every other register uses the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. In
test mode the synchronizers are bypassed so that the resets stay controllable.

Every clock gate is forced open while its domain's reset is asserted, so that
gated registers see the clock edges that reset them.

2.1 Crossing and reset bounds
-----------------------------

In mode ``func`` every path between ``clk`` and ``pclk``, and every path from
``rst_n`` and ``presetn`` to the clear pins of their synchronizers, is bounded
by a maximum delay with no clock latency, and its hold is not checked. A
synchronizer input must settle within one destination period less setup and
uncertainty, so that its first stage samples it at most one period after it
leaves and has a full period to resolve before the second stage samples it.
A word held stable while the request or acknowledge is up must reach its
destination register before the synchronized request enables the capture,
which is two destination edges after the first stage can sample the request.
That budget does not count on the request's own delay, so it needs no early
derate. The sets and their bounds at the 1.000 ns period of ``clk`` are given
below.

.. table:: Crossing and reset bounds at 1.000 ns

   ====================  ===============================================  ===============  ==========
   Set                   Paths                                            Budget           Bound (ps)
   ====================  ===============================================  ===============  ==========
   synchronizer inputs   request, acknowledge, core reset into the APB    one period       965
                         domain, ``rst_n`` and ``presetn`` at their
                         synchronizers
   held words            ``command_*`` and ``held_*`` words               two periods      1,965
   ====================  ===============================================  ===============  ==========

The timer derates these paths by 1.05 and takes the capturing flop's setup
time, or its recovery time at a clear pin, off the bound itself. It applies
no clock uncertainty to a maximum-delay check, so each bound is its budget
less the 35 ps of setup uncertainty. The constraints set the shorter bound,
965 ps, on every exception, the paths into the ``pclk`` domain included,
whose 5.0 ns period would allow more. The requirements limit the longest
bound to 1.1 ns. Releases up to 3.0 used 1,100 ps, set just under the
1.111 ns period, which at 1.000 ns would pass a path 100 ps longer than a
period. The crossing path check (``make crossing-paths``) lists the worst
path under each bound at SS and FF, and fails on a path over its bound or on
a bound that no path reaches. On the routed layout of release 3.0 the worst
crossing path, from the core reset synchronizer into its APB-side
synchronizer, keeps 563.0 ps of slack at SS, and the worst reset path
778.5 ps.

3 Units and data flow
=====================

Each unit is one module in its own file. SRAMs, clock gates, the clock mux and
synchronizers sit behind wrappers. The units are listed below in data-flow
order.

.. table:: Units

   =====================  ==================================================================
   Module                 Function
   =====================  ==================================================================
   prestatyn_ransac       integration, reset synchronizers, test clock mux, clock gates
   ransac_cdc             APB slave on pclk and the request/acknowledge crossing to clk
   ransac_csr             configuration, status, interrupt, inlier-list window
   ransac_load            80-to-96-bit gearbox, buffer fill, problem hand-over
   ransac_corr_store      8 banks, buffer select, read arbitration, read pipeline
   ransac_ctrl            problem sequencer
   ransac_sampler         LFSR draws of four distinct indices below N
   ransac_solver          sequencer, sequence ROM, scratch register file, format converters
   ransac_fma             pipelined FP32 fused multiply-add with reciprocal and inverse square root seeds
   ransac_hyp_store       the two hypothesis macros and their port muxes
   ransac_score           one pose against one correspondence per cycle, fixed point
   ransac_rank            NUM_HYP score keys in flops, folded bitonic sort, round control
   ransac_inlier          winner against all N correspondences, inlier list writes
   ransac_list_store      the two inlier-list macros and their port muxes
   ransac_pose_out        four-beat valid/ready output
   =====================  ==================================================================

3.1 Correspondence record
-------------------------

A correspondence record is 96 bits. The requirements call it an 80-bit
record but list 96 bits of fields, and the port is 80 bits wide. Every field
and the port width are kept: records are packed into a continuous bit stream,
five records in six beats, as the interface specification defines.

.. table:: Correspondence record

   =======  ==========  =====================================================================
   Bits     Field       Format
   =======  ==========  =====================================================================
   15:0     x           signed 16-bit map coordinate relative to the local anchor, 1 LSB = 1 map unit
   31:16    y           as x
   47:32    z           as x
   63:48    u           signed 16-bit normalized image coordinate, Q2.13
   79:64    v           as u
   95:80    id          16-bit feature ID, not interpreted
   =======  ==========  =====================================================================

A problem holds 0 to 1,024 records. The load unit keeps the first 1,024 and
discards the rest up to ``corr_last``, and the status then flags the
truncation. A problem of fewer than four records is not solved: its pose is
all zero with the status ``too_few``.

3.2 Hypothesis record
---------------------

The solver writes one 256-bit record per hypothesis. A camera centre near a
corner of the map-point range gives a translation beyond 16 bits (for example
(30000, 30000, 0) under a 45 degree rotation about z gives t = (0, -42426, 0)),
so the translation and the camera-frame coordinates in the scoring pipeline
are carried at 18 bits. While the camera centre lies within the range of the
map coordinates, as the interface specification requires, their magnitude
is at most twice the largest map point, 2 x sqrt(3) x 32768 = 113,510, which
is below 2^17.

.. table:: Hypothesis record

   ========  =============  ======================================================
   Bits      Field          Format
   ========  =============  ======================================================
   143:0     r00 ... r22    nine signed 16-bit Q1.14 values, row major, r00 at 15:0
   197:144   tx, ty, tz     three signed 18-bit values in map units, tx at 161:144
   237:198   s0 ... s3      the four sample indices, 10 bits each, s0 at 207:198
   253:238   residual       error of the fourth correspondence, unsigned Q0.16, saturated
   254       reserved       zero
   255       valid          one when the hypothesis is usable
   ========  =============  ======================================================

The pose maps a map point into the camera frame as p' = R p + t. The output
pose uses the same convention.

3.3 Preemptive scoring and ranking
----------------------------------

A score key is {alive, valid, count[7:0], ~h}, 15 bits at NUM_HYP = 32,
and the network keeps the larger keys. Ties in the count therefore go to the lower hypothesis index, an
invalid hypothesis sorts below every valid one, and an eliminated slot
(alive = 0) sorts last.

Round r scores every survivor on correspondences (32r + j) mod N for j = 0 to
31 and adds its inliers to the count. The network then sorts all keys and the
lower half is marked eliminated. After log2(NUM_HYP) rounds the key at
position 0 is the winner. The order in which the survivors of one round are
scored does not change any count, so it is free. Keys are distinct while
alive, so the sorted order is unique.

The ranking network sorts with one pass per cycle: a perfect shuffle of all
keys followed by one column of NUM_HYP/2 compare-exchange elements. A full
bitonic sort of 2^k keys in this folded form takes k^2 passes, 25 for 32 keys.

3.4 Inlier pass and refinement
------------------------------

The winner is tested against all N correspondences in index order. The first
256 inliers are listed for refinement, and the full count is reported. The
two inlier lists alternate by the parity of the problem number, so the
finished problem's list stays readable over APB while the next problem runs.

If the winner is invalid, the inlier pass and refinement are skipped and the
pose is all zero with the status ``no_hypothesis``. If fewer than four inliers
are listed, a Cholesky pivot falls below its threshold, or any intermediate
value is not finite, refinement stops and the last good pose is sent with the
status ``refine_stopped``. No output carries a NaN or an infinity.

A point at or behind the camera is never an inlier. The scoring test and the
inlier pass require a camera-frame depth of at least ``ZMIN`` (at least 1 map
unit), and the root selection and the refinement require a depth above 1 map
unit.

3.5 Sampler
-----------

The sampler holds a 32-bit Galois LFSR that shifts right and, when the bit
shifted out is 1, XORs in 0x80200003 (the primitive polynomial
x^32 + x^22 + x^2 + x + 1). A problem start loads SEED, or 0x6D2B79F5 when
SEED is zero. Each draw advances the state by 16 steps and takes
r = state[15:0], and the index is (r x N) >> 16. A quadruple collects draws in
order and drops a draw equal to one already held, until it holds four
distinct indices s0 to s3. The next quadruple continues from the same state.
Every problem starts again from SEED, so a problem is solved the same way
whenever it is sent.

3.6 Scoring arithmetic
----------------------

The scoring pipeline computes the camera-frame point of a record exactly and
then applies the inlier test below. For row i,
acc = r_i0 x + r_i1 y + r_i2 z + t_i 2^14 + 2^13 is exact in 35 signed bits,
and the coordinate is acc >> 14 (arithmetic shift, so rounding is half up),
saturated to 18 signed bits. With the camera point (x', y', z'), the bound
b = (THRESH x z') >> 3 and the errors dx = x' 2^13 - u z' and
dy = y' 2^13 - v z', a record is an inlier when z' >= max(ZMIN, 1), and the magnitudes
of dx and dy are both at most b. A point at or behind the camera is therefore never
an inlier.

The pipeline has six stages. Stage 1 splits each point coordinate at bit 8
and forms the rotation products as two short products, stage 2 sums the
high and the low halves of each row apart, and stage 3 joins them,
saturates the camera point and forms the four slopes 8u + THRESH,
THRESH - 8u, 8v + THRESH and THRESH - 8v. Since z' > 0 for every inlier,
the magnitude of dx is at most b exactly when that of 8 dx is at most
THRESH z', so stage 4 multiplies
each slope by z' and subtracts x' 2^16 or y' 2^16, in a high and a low half,
and stage 5 tests the four signs. No product of the bound is formed.
From a read request on correspondence port A the result leaves the
pipeline 10 cycles later, and the survivor's count is written 12 cycles after
the request, within the 14 of the requirements. The next survivor's
hypothesis is read while the current one streams, so a change of survivor
costs no cycle.

3.7 Ranking schedule
--------------------

Position p of the network holds one key, and k = log2(NUM_HYP), 5 at
NUM_HYP = 32. A pass moves the key at position i to position rotl(i), where
rotl rotates the k address bits left by one, and then element m acts on
positions 2m and 2m + 1: it passes both keys or orders them. The k^2 passes of
a sort come in k groups of k. In group s = 1 to k, pass t = 1 to k compares
when t > k - s and passes through otherwise. In group k every element orders
descending. In group s < k element m orders descending when bit
((s + t) mod k) - 1 of m is 0, and ascending otherwise. After each group the
keys are back in logical order. Invalid hypotheses are scored like valid
ones, and their valid bit keeps them below every valid key. Counts reach at
most 32 x k, 160 at NUM_HYP = 32, so the 8-bit count never saturates.

3.8 FP32 arithmetic
-------------------

The solver computes in IEEE binary32 with the rules below, and the reference
model implements the same rules on integers.

- fma(a, b, c) = a b + c is computed exactly and rounded once, to nearest
  with ties to even, at 24 bits with an unbounded exponent.
- A subnormal input is read as a zero of the same sign. A result whose
  rounded magnitude is below 2^-126 is +0, and an exact zero is +0, so -0
  never leaves the unit.
- A result beyond the largest finite value is an infinity. A NaN input, inf x 0
  and inf - inf give the NaN 0x7FC00000.
- The reciprocal and inverse-square-root seeds come from 256-entry tables of
  10-bit fractions, with a relative error of at most 2.1e-3 and 2.2e-3. The
  programs refine each seed with one third-order correction, which brings
  the result within 1 ulp.

The FMA has six pipeline stages, given below.

.. table:: FMA stages

   =====  ===============================================================
   Stage  Work
   =====  ===============================================================
   1      operand decode, radix-4 multiplier digits and three times the
          multiplicand, exponent sum, alignment shift, addend trailing
          zeros
   2      carry-save product tree of 12 rows in five levels of 3:2
          counters, addend aligned and complemented for a subtraction
   3      77-bit sum and its negation, side by side
   4      select of the magnitude by the sum's sign, leading-zero count
   5      normalization
   6      rounding and packing
   =====  ===============================================================

The negation of stage 3 uses -(h + 2c + 1) = ~h + 2 ~c + 2 on the
carry-save pair, so no adder follows another in any stage.

3.9 Solver machine and programs
-------------------------------

The solver is statically scheduled. A 49-bit micro-instruction issues each
cycle to the FMA or to one of the single-cycle units (select, move, format
conversion). The compiler schedules every program block for the pipeline
latencies, so there are no interlocks. Results of the FMA are written 8
cycles after fetch, and those of the other units 2 or 3 cycles after fetch.
The scratch register file holds 128 words of 32 bits with three read ports
and one write port, and the sequence ROM holds 3,199 words. Sign changes and
absolute values fold into the operand ports and cost no instruction.

The programs are written as straight-line blocks, and data-dependent choices
are selects. The blocks and their cycle counts, from the cycle model of the
RTL, are listed below.

.. table:: Solver blocks

   ==========  =========================================================  ===================
   Block       Function                                                   Cycles
   ==========  =========================================================  ===================
   p3p         Lambda Twist P3P on s0 to s2, every root scored on s3,     2,794 per pair,
               the chosen root refined, two hypotheses interleaved        1,397 each
   gn_init     winner's record to FP32 pose                               200
   gn_guard    stop when fewer than four inliers are listed               1
   gn_clear    clear the normal equations                                 34
   gn_accum4   residual, Jacobian and 27 accumulations for four inliers   359
   gn_accum1   the same for one remaining inlier                          140
   gn_solve    Cholesky with pivot guard, pose update, finite check       841
   gn_finish   rotation to unit quaternion by Shepperd's method           220
   ==========  =========================================================  ===================

P3P rejects a sample whose points are collinear or repeated, whose bearings
are coplanar, which has no real root, or whose result is not finite, and then
writes the hypothesis as all zero with valid = 0. The points count as
collinear when the squared sine of the largest angle of their triangle is
below 10^-4, an angle within about 0.57 degrees of 180.

The solver takes s0 to s2 in the cyclic order that places the longest side of
their triangle opposite the first point. With a short side in that place the
cubic of the degenerate conic nears a triple root, and the rounding of its
coefficients then moves the root too far for the lines of the conic. Six
Newton steps find the cubic's root from a start on its outer side, which is
bounded by the cubic's growth from the nearest stationary point, or from the
inflection where there is none. Of three real roots the left one is taken,
unless the left stationary point lies more than 16 times as far from zero as
the right one, since a large gamma leaves too little of D0 in the conic. Each line of the degenerate conic D0 + gamma
G, with G = a13 F23 - a23 F13, is spanned by the two of its cross products
with the unit axes that hold its largest component. It is intersected with
the member G - gamma D0 of the pencil, which equals (1 + gamma^2) G on the
line and is as large as the larger of G and gamma D0, so that the
intersection keeps its precision for every gamma and for a small or zero
component of the line.

A candidate root is dropped when a depth of s0 to s3 lies below -2^-8 times
the sum of its depths of s0 to s2, a margin for the rounding of the
candidate. Of the others, the candidate with the smallest error on s3 is
chosen. This error is the larger of the two axis offsets of s3's camera
point from the line of its bearing, x - u z and y - v z, divided by the same
sum of depths, and unlike the image error it does not grow without bound
for a point close to the camera. The depths z_s of the chosen root carry the
rounding of the cubic and the conic, so two Newton steps refine them on the
three distance equations ``|z_i b_i - z_j b_j|^2 = a_ij``. Here b_s = (u_s,
v_s, 1) is the bearing and a_ij the squared distance of the map points. The
refined root is kept only if its four depths are above 1 map unit and each
residual is below 2^-13 sqrt(a_ij) (z_i + z_j). A sample without a real root
fails this check whatever its cubic and conic give, because no depths meet
the three equations. The residual field holds the larger of the two image
axis errors of the kept root on s3.

From noise-free records whose bearings Q2.13 holds exactly, a hypothesis is
within one LSB of the record from the true pose (2^-14 on a rotation entry,
1 map unit on the translation) for nearly every sample. Where the pose is
poorly determined by the records, most of all near a double root of P3P,
the Newton steps stop on the rounding of the residuals or between the two
roots, so the hypothesis can be a few LSB off or more. In the programs unit
tests, all 500 random samples on axis rotations with depths of 2,048 to
8,192 map units were valid and 498 met the bound. The other two lie near a
double root, where the pose moves by more than 10,000 times a relative
change of the records, and were 3 and 299 LSB off on a rotation entry. Of 2,000 samples with
depths from 2 to 8,192 map units, the 1,309 that are not rejected and whose
pose moves by less than 1,000 times a relative change of the records were
all valid, on their true root, and within the bound.

In refinement the residual of a listed inlier is (x'/z' - u, y'/z' - v) in
normalized image coordinates, unweighted. A point at a depth of 1 map unit or
less adds nothing, the pivot floor is 1e-5 of its own diagonal, and the pose
is replaced only by an update that passes every check, so the pose state is
also the last good pose. The solver's depth gate is the fixed 1 map unit,
because ZMIN (at least 1) already keeps nearer points off the inlier list.

4 Memories
==========

All 20 macros are the kit's fakeram views. Their clock and all pins lie on
one vertical edge on M4. The organization is given below.

.. table:: Memories

   =================  =================================  ==========================================================
   Store              Macros                             Organization
   =================  =================================  ==========================================================
   Correspondences    8 x fakeram_256x64,                two buffers of four banks; a bank is one 256x64 (x, y, z,
                      8 x fakeram7_256x32                id) and one 256x32 (u, v); record i is in bank i[1:0] at
                                                         word i[9:2]
   Hypotheses         2 x fakeram7_64x256                128 records, record h in macro h[0] at word h[6:1], sized
                                                         for the largest accepted batch
   Inlier lists       2 x fakeram7_256x32                one list per problem in alternation; an entry is the
                                                         feature ID and the 10-bit index
   =================  =================================  ==========================================================

Each correspondence buffer has one reader at a time. The scoring pipeline has
priority over the solver, and the load unit writes only the other buffer. In
normal operation the two readers never meet, because the phases of a problem
run one after another. The read latencies are given below. Every read result
comes with its own valid signal.

.. table:: Read latencies

   ==============================  =======================  ===================================
   Port                            Cycles, request to data  Note
   ==============================  =======================  ===================================
   correspondence port A           4                        scoring and inlier pass
   correspondence port B           5                        solver, one more stage to the west
   hypothesis read port 0          4                        scoring
   hypothesis read port 1          2                        solver
   inlier list read                3                        plus one cycle per write in the way
   ==============================  =======================  ===================================

The macro area is 8 x 702.2 + 10 x 351.1 + 2 x 1,556.1 = 12,241 um2. The
kit's 64x256 view ships no simulation model, and the kit's models of the other
two combine a write with the old word by OR. The testbench uses the project's
own models of all three, which write the word and read X after a cycle
without a read. Timing and power of the macros come from the kit's abstract
views, so every figure that rests on them is an estimate.

5 Throughput and batch size
===========================

The requirement is at most 90,000 + 1,000 x NUM_HYP cycles per 1,024-record
problem, and at most 154,000. The limit is therefore 122,000 cycles at
NUM_HYP = 32 and 154,000 at 64 and at 128. The figure is measured between
successive pose outputs in a sustained run with the output always ready.
Since the target grows with the batch, a bound on the solver's cycles per
hypothesis is worked out from the target of the size in question, less the
cycles of the other phases at that size, and never from the 122,000 cycles
of NUM_HYP = 32.

NUM_HYP is a power of two from 32 to 128. The throughput target decides
first: among the sizes that meet it, the one whose first synthesis comes
nearest 50,000 cells is chosen. The figures are given below. The cycle
estimates come from the reference model, which takes the solver's cycles from
the cycle model of its RTL, and the cell counts from synthesis of the full RTL
at the slow corner.

.. table:: Batch size

   =======  =========  ===============  ========  ===============  =====================
   NUM_HYP  Limit      Model estimate   Measured  Cells            Result
   =======  =========  ===============  ========  ===============  =====================
   32       122,000    119,883          120,015   62,015           chosen
   64       154,000    166,726          none      66,206           misses the limit
   128      154,000    260,357          none      not synthesized  misses the limit
   =======  =========  ===============  ========  ===============  =====================

NUM_HYP is 32, the only size that meets the limit. The measured figure is the
testbench's sustained run, and the cell counts are those of the first
synthesis at each size. The count is well above 50,000 cells, because the
solver with its FMA, its 128-word register file with three read ports and its
3,199-word sequence ROM takes most of them, and these are what the compiled
programs need. The ranking network and the rounds are the only parts that
scale with NUM_HYP. Function is the same at every size.

The phases at NUM_HYP = 32 take the cycles below, from the cycle model and
the unit benches.

.. table:: Cycles per 1,024-record problem at NUM_HYP = 32

   ================================================  ==============
   Phase                                             Cycles
   ================================================  ==============
   Hypotheses, 32 x 1,397                            44,704
   Scoring rounds and 5 sorts of 25 passes           2,209
   Inlier pass                                       1,041
   Refinement, 256 inliers, three iterations         72,017
   Hand-over and sequencing, the remainder           44
   Total                                             120,015 measured
   ================================================  ==============

The measured total is that of problems in which the sampler drops no draw
while it fills the first two quadruples. The first pair of P3P starts once
both are held, so a problem takes one cycle more for each draw that the
sampler drops while it fills the first two quadruples. The margin against the
122,000-cycle limit is 1.6%.

6 Floorplan
===========

The outline is a 4:1 strip with its long edges against the feature matcher
(north) and the sensor-fusion block (south). The east edge has no pins. The
main clock enters at the middle of the west edge. Regions run from west to
east in data-flow order.

.. table:: Floorplan regions

   ===================  =================================================================
   Region               Contents
   ===================  =================================================================
   West edge band       inlier lists at the west core edge, pins facing east; between the
                        hypothesis macros, clock entry, test clock mux, reset
                        synchronizers, APB crossing, scan ports and irq
   West macros          hypothesis store flush with the north and south edges, pins
                        facing east onto the solver
   Solver               FMA, register file, sequence ROM, sampler, APB registers; pose
                        pins on the south edge below it
   Ranking              the ranking network in one compact region
   Scoring and load     scoring datapath beside the east banks; load unit under the corr_*
                        pins on the north edge
   East macros          16 correspondence macros in two rows flush with the north and south
                        edges, buffer 0 on the north row and buffer 1 on the south row
   ===================  =================================================================

No macro stands in front of another macro's pin face. The hypothesis
macros' 1,042 signal pins open directly onto the solver, and the list
macros, whose 150 signal pins lead to the inlier pass and the APB
registers, face a 7.8 um routing channel behind the hypothesis macros. In
each east bank the 256x64 macro faces east and the 256x32 macro faces west,
so the two share one 6.48 um pin channel. Channels narrower than 14 um get
a placement blockage and no rows, since such rows get no tap cells.

The crossing, the reset synchronizers and the test clock mux are held by a
placement region in the band between the two hypothesis macros (y 48.96 to
57.94 um), so the APB and reset nets stay off the hypothesis macros. The
read data of both hypothesis macros meets in the read mux just in front of
their pin faces, beside the hold buffers of the write data that both
macros share. Since one bit's read and write wiring joins a pin of one
face to the same bit's pin of the other, about 500 nets run upright in
front of the faces across the level of the band. A soft placement
blockage 10 um wide in front of both faces, the band included, keeps that
logic off the pins' escape routes and off those vertical tracks. At 4 um
the tracks were full and global routing handed one edge on (run r17), and
at 8 um the netlist of release 3.4, with more hold cells in front of the
pins, left 16 edges over where the band meets the solver (run r39). The
solver's sequence ROM, about 7,200 cells of one wide case table, is found
as the fan-in of the instruction register and padded by 4 sites a side in
global and detailed placement, which spreads it to about 29% cell density
against 53% without. Global placement aims its routes at 75% of capacity,
because the spare cells, repair and the SRAM clock aim's hold buffers add
to them later. Global routing then hands no overflow to detailed routing
(``make overflow-check``).

The outline was fixed at RTL freeze from the synthesized area of the frozen
netlist, with every flop counted at the size of its scan twin, at 52%
utilization, and rounded to the row and track grid. The figures are given
below.

.. table:: Outline at RTL freeze

   ===============================  ==========================
   Item                             Value
   ===============================  ==========================
   synthesized cells                61,964
   cell area, scan flops included   9,557.0 um2 (8,718.5 + 838.5)
   macro area                       12,241.3 um2
   core                             410.40 x 102.60 um
   die                              414.72 x 106.92 um
   utilization of the sized core    51.8%
   ===============================  ==========================

Every signal pin has a fixed place, set by name in ``flow/pins.tcl``, so
that neither a new netlist nor a new floorplan moves a pin. The places were
set in release 1.1 from the outline and the macro edges of that floorplan,
and revision B keeps them. Each bus runs
in bit order, bit 0 to the west or south, with its handshake at the west end.
The pins of the north and south edges are on M5 and those of the west edge on
M4, the lowest layers that leave each edge at right angles, which keeps M6
and M7 free for the block's long wires and for the neighbours' crossings. The
pitch is 0.384 um, eight tracks on both layers, so that seven free tracks lie
between two bits for the neighbour's spacing or shields and for the vias down
from each pin. At that pitch the correspondence bus spans 31.5 um, about the
width of the load unit, and the pose bus 25.3 um of the 139 um between the
1.1 west macros and the middle of the strip. A pitch of 16 tracks would stretch
the correspondence bus to 63 um, back over the ranking network.

.. table:: Pin plan

   ==============  ======  =====  ===================  ==========================================
   Group           Pins    Edge   Span (um)            Placed against
   ==============  ======  =====  ===================  ==========================================
   ``corr_*``      83      north  x 250.860-282.348    load unit; ends 4 um west of the north banks
   ``pose_*``      67      south  x 125.052-150.396    pose output registers; centred at x 137.715
                                                       um, as in release 1.1
   APB, ``pclk``,  87      west   y 3.180-36.828       APB crossing in the band between the
   ``presetn``                                         hypothesis macros; ``pclk`` 1 um clear
   ``irq``,        2       west   y 49.116-49.500      core reset synchronizer
   ``rst_n``
   ``clk``         1       west   y 53.484             middle of the edge, 4 um clear on both sides
   test and scan   26      west   y 57.516-67.116      test clock mux, scan chain ends
   ==============  ======  =====  ===================  ==========================================

The port budgets leave the logic inside at least 500 ps of the 1,000 ps cycle
(450 ps in on ``corr_*``, 500 ps out on ``pose_*``), so a bit at the far end of
its bus, 31.5 um from the other, costs the path a few picoseconds of wire and
the budgets do not set the pitch. The budgets are given in picoseconds and
did not change with the period, so each port path has 111 ps less inside the
block than at 1.111 ns, where it had at least 611 ps. The worst port path of
the routed release 2.0 layout kept more than 90 ps of setup slack at SS
(``make port-paths``), so the port paths fall under the screen of section
13.2 like the register paths. The floorplan check compares every pin of
the placed and the final layout with the plan that the pin script writes, and
fails on a pin that moved or is missing.

7 Clock tree
============

``clk`` enters at the middle of the west edge. The plan's designed trunk, a
balanced binary trunk from the strip's centre to eight taps, was built and
dropped: the four clock gates each drive one large subtree (the solver's gate
alone drives 6,740 registers, 254 to 261 ps below the gate, against 86 to
105 ps under a tap), the trunk took about 250 ps to reach its taps, and hold
repair then needed 14,218 buffers. The tree is the tree builder's, bounded to
40 ps of skew, with SLVT buffers. In LVT it reached 355 ps of insertion and
85 ps of skew at the slow corner, over both limits.

The tree builder puts SRAM clock pins on a branch of their own, which clocked
the west SRAMs up to 200 ps ahead of their registers and the far east banks up
to 152 ps behind. The SRAM clock pins are therefore taken off the clock net
before the tree is built and hung on the register tree afterwards, each
through two buffers that aim at a lead of 25 ps on the SRAM's latest
interface register. ``pclk`` reaches the APB registers through the test
clock mux in the west band.

The tree stage picks each SRAM's tree net from placement parasitics, and its
repair moves registers after the pick, so routed arrivals missed that aim by
up to 55 ps in release 1.0. The aim is therefore set again after global
routing, where the lead measured on the interface registers held within a
few picoseconds of the routed lead, although the arrivals themselves read
about 40 ps slow. For each SRAM the global-route stage compares the lead at
SS with its target, trims the two clock buffers between SLVT, LVT and RVT,
which share one footprint, and moves the far buffer to a later tree net only
where the trim cannot reach. A target is never more than 35 ps ahead of the
latest register of the tree (55 ps up to release 2.1), so that the SRAM
pins keep the skew within the 40 ps aim of release 3.0. The ECO stage then
measures every SRAM on the extracted routed parasitics at SS and FF and
trims, again by buffer Vt only, a macro that is more than 4 ps off its
target (8 ps up to release 2.1), as long as 10 ps of hold into the SRAM
remain. Both stages log every macro before and after.

8 Power grid
============

M1 and M2 carry the rails. Signals route on M2 to M7, and M8 and M9 carry
power only. Straps run on M5 at a 5.4 um pitch over the rows and across each
macro's M4 supply pins, on M8 at a 10.8 um pitch and on M9 at 21.6 um over the
whole core, with the block's supply pins on M9. The east end draws 32 mW of
the assumed 43 mW of SRAM power in about a quarter of the core, so a second
set of M9 straps halves the pitch over the east banks. The via stacks from M5
to M8 are limited to six rows, so that their M6 and M7 pads stay within the
kit's 0.64 um width rule. Over the logic and over the 256x64 macros of the
east banks' first column they keep only their two middle rows, whose pads
are 0.134 um across the M6 tracks instead of 0.454 um. Over that column M6
is the only horizontal layer, every net of the banks further east crosses
it, and a six-row pad left one M6 track of a gcell's six (run r17). The
other macros, whose drop was the highest, keep six rows.

A via stack takes the M6 and M7 tracks it stands on. No stack stands in a
2 um strip in front of a macro pin face, nor over the 8 um of a macro behind
its pin face, where the macro's own nets rise to M6, but at least one strap
pitch (5.4 um) of every macro keeps its stacks. Over the rest of a macro
every stack stays. A macro's M5 straps fed only from beyond its ends, or
only every 21.6 um, dropped 21% and 3.6% over the 8.36 um wide macros (run
r13). Between the west macros and the east banks the stacks stand on every
other M8 strap of each net, so that every other row of M6 tracks under the
M8 straps runs free across the logic, and an M5 strap there runs at most
10.8 um to its next stack. Every row keeps its feed through the M2 to M5
stacks on every M5 strap, the west band included.

9 Test
======

Scan replaces every register except the four reset synchronizer flops and
forms 12 chains, stitched by placement, with ``scan_in`` and ``scan_out``
on the west edge. With the 98 spare flops of section 11.1 spliced in, the
chains hold 966 to 969 flops (11,603 in all). No chain ends on a
synchronizer's first stage, which is always followed by its own second stage.
Clock gates are the kit's ICG cells with their test enable tied to
``scan_en``. The solver, scoring pipeline, ranking network and load unit each
have a clock gate enabled by their own activity, by the requests that wake
them, and by their domain's reset. In test mode the reset synchronizers are
bypassed through a select built from kit cells, so that synthesis cannot merge
the reset pin into the functional reset path.

``scan_en`` reaches its 11,607 loads through a buffer tree built after global
placement by recursive bisection of the loads: leaves of at most 24 loads
within 40 um, upper levels of at most eight nodes, each level spanning at most
twice the level below and never more than 160 um, and repeaters every 100 um
from the port to the root. ``test_mode`` has a tree of the same kind. The tree
is sized for the 10 ns shift clock at the slow corner and kept from later
repair, because the functional constraints hold both inputs constant and the
repair steps then see no slew on them. In release 1.1 its worst slew was
132 ps in the placement estimate and 97 ps routed at the slow corner,
against the limit of 320 ps, and the sign-off electrical check holds it in
every run. Hold repair in shift mode may add delay only on the port net ahead of
the tree.

Changes that remain after routing are made by the ECO stage (``make eco``).
Besides the SRAM clock trim of section 7, it resizes, swaps or buffers the
cells and nets named in its script, routes the touched nets again and hands
the database to the final report. The list of named changes is empty. In
release 2.0 it held two BUFx2 on each of the 48 APB address, data and strobe
inputs, for hold in mode ``shift`` at FF (run r14). In release 3.0 the flow
repairs hold in both modes (section 13.4), and those buffers are gone.

10 RTL freeze
=============

The RTL was first frozen, before release 1.0, at commit 3f06f3a, which fixes
the outline in the flow settings. The RTL itself last changed before freeze
at commit 2c98423. After freeze every RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The changes after freeze are listed below.

.. table:: RTL changes after freeze

   ==========================  ===============================================================
   Unit                        Change and reason
   ==========================  ===============================================================
   ransac_solver_hypwr         The hypothesis write enable counts as busy, so the solver's
                               clock gate gives it the edge that clears it. Before, the enable
                               stayed high while the gate was closed, and the hypothesis
                               macros were written again every cycle of the rounds and the
                               inlier pass (12,900 writes for 128 hypotheses in the workload
                               run). The SRAM model's check for repeated writes fails on the
                               old RTL in every testbench run.
   ==========================  ===============================================================

The RTL freeze of release 3.0 is given in section 13.6.

11 Revision B layout
====================

Release 2.0 is a new layout of the release 1.2 function in the same
outline and with the same pins. The pose-failed interrupt of release 1.2
is part of the RTL, the reference model and the testbench, and release
1.2 itself remains buildable from the checkout of commit 3fc359e, where it
was built as an ECO on the 1.1 layout. The interrupt takes the failure
from beat 0 of the pose being sent, which holds its status word when the
last beat is accepted. A failure taken from the controller's
``last_status`` would be the same, because the controller writes it when
the next pose is loaded, at the earliest on the edge that ends the cycle
of ``sent``. ``make formal`` proves this on the controller and the pose
output with every other input free.

The revision removes the floorplan fault of release 1.1, in which the
inlier-list macros stood in front of the hypothesis macros' pin face, and
leaves margin and spare logic for later changes. The floorplan, the ROM
padding and the grid's stack rule are given in sections 6 and 8. The choice
of the list macros' place and every setting of the revision were judged at
global routing (run r12).

11.1 Spare cells
----------------

About 1% of the standard cells are spare, for metal-only changes after
hand-off. They are placed after global placement in 49 groups of 14 cells,
spread over the logic in proportion to the function's cells in each bin of
the core, never in the sequence ROM's box or within 5 um of it, nor in macro
halos or blocked channels. Each group sits on free sites of the rows and is
fixed, so the detailed placer legalizes the function's cells around it. The
contents of a group are given below.

.. table:: Spare cells of one group

   ==========  ====================  =====  =====================================
   Cell        Master                Count  Connection
   ==========  ====================  =====  =====================================
   tie         TIELOx1_ASAP7_75t_L   1      drives every spare input of the group
   inverter    INVx1_ASAP7_75t_R     2      input tied, output open
   buffer      BUFx2_ASAP7_75t_R     2      input tied, output open
   NAND2       NAND2x1_ASAP7_75t_R   2      inputs tied, output open
   NOR2        NOR2x1_ASAP7_75t_R    2      inputs tied, output open
   AOI22       AOI22x1_ASAP7_75t_R   1      inputs tied, output open
   OAI22       OAI22x1_ASAP7_75t_R   1      inputs tied, output open
   AO22        AO22x1_ASAP7_75t_R    1      2:1 mux with one of the inverters
   scan flop   SDFHx1_ASAP7_75t_R    2      D tied, on clk and scan_en, in a chain
   ==========  ====================  =====  =====================================

The library has no 2:1 mux cell, so an AO22 with an inverter on the select
stands in for one. The gates, the tie cells and their nets are marked
don't-touch, so repair and sizing leave them alone, and an ECO must clear
that mark before it connects a spare. The spare flops are scan flops like
every other register. Each is spliced into the chain link nearest to it,
with the chains kept within two flops of each other, and the flops are left
free for the clock tree builder. Every spare instance is named
``spare_g<group>_<type>_<n>``, and every cell figure counts the spares apart
from the function's cells. The integration notes list each group. Release
3.0 keeps this plan. Its larger netlist gives 52 groups and 728 spares
(686 in release 2.0), and every one of them is free.

11.2 Repair margins
-------------------

Release 2.0 aimed for +55 ps of setup slack at SS in mode ``func`` with
extracted parasitics, against the 0 ps of the requirements. The aim was a
goal of the sign-off configuration. Setup repair ran with a margin of
70 ps, the aim and 15 ps for the loss between repair and extracted
sign-off, and hold repair kept its 20 ps margin. The setup aim of release
3.0 is +20 ps (section 13). Global placement aims its routes at 75% of capacity,
so that the later repair and the SRAM clock aim's hold buffers hand no
overflow to detailed routing.

11.3 Targets of the revision
----------------------------

The revision's own targets, beside those of the requirements, are given
below with the measured figures of the sign-off run r19; those of the
first sign-off run r15 are given beside them. Clock figures are those of
the hand-off clock report. A miss of one of these aims is not a failure of
the block. A miss of a limit of the requirements is.

.. table:: Targets of revision B

   ==============================================  ================  ====================  ====================
   Target                                          Aim               Measured (r15)        Measured (r19)
   ==============================================  ================  ====================  ====================
   overflow handed to detailed routing             none              1 gcell edge, missed  none
   setup slack at SS, func, extracted              at least +55 ps   +91.4 ps              +95.3 ps
   hold-buffer area, share of cell area            at most 2.56%     2.08%                 2.11%
   worst SRAM window at SS                         at most 28.4 ps   25.9 ps               25.4 ps
   skew at SS, SRAM clock pins included            at most 31.5 ps   46.5 ps, missed       28.8 ps
   LEF pins, pin order and outline                 as in 1.2         equal                 equal
   ==============================================  ================  ====================  ====================

12 Release 2.1
==============

Release 2.1 added the refine-stopped interrupt to the routed release 2.0
layout as a metal-only change. It connected 23 spare cells of section 11.1
and routed 45 nets again, with no cell added, removed, moved or resized.
Release 2.1 remains the 900 MHz part and is built from its own commits,
5da4d71 for its sign-off build and a30883b for its release run. The
patches, the spare mapping and the change's sign-off configuration are
found there.

The function of release 2.1 is now part of the sources: the RTL, the
reference model, the unit benches and the testbench, which is the patched
testbench of release 2.1. A pose sent with ``refine_stopped`` (status bit
4) in its own status word sets IRQ_STATUS[2], and IRQ_ENABLE[2] lets that
bit drive ``irq``. The bits, their set cycles, the requests that meet and
the resets are given in the PRESTATYN-RANSAC interface specification,
sections 4.2 Register map, 4.3 Interrupt, 5 Requests that meet and 6
Resets. VERSION[31:8] is 0x000102.

The function adds the three registers below. Each takes the synchronized
core reset synchronously, like every other register of the block.

.. table:: Registers of the refine-stopped interrupt

   ===================  ================  =====================================================  =====
   Register             Unit              Next state                                             Reset
   ===================  ================  =====================================================  =====
   ``sent_stopped``     ransac_pose_out   ``accept && pose_last &&                               0
                                          beat[0][48 + ST_REFINE_STOPPED]``
   ``irq_stop_status``  ransac_csr        1 on ``pose_sent_stopped``, else 0 on a register       0
                                          write to IRQ_STATUS with ``req_strb[0]`` and
                                          ``req_wdata[2]``, else held
   ``irq_stop_enable``  ransac_csr        ``req_wdata[2]`` on a register write to IRQ_ENABLE     0
                                          with ``req_strb[0]``, else held
   ===================  ================  =====================================================  =====

``sent_stopped`` is loaded with ``sent`` and ``sent_failed`` on the edge that
accepts the fourth beat. It takes the status bit from beat 0 of the pose
output's own shift register, which holds the status word of the pose being
sent at that edge. The top level wires it to the register block as
``pose_sent_stopped``. The layout of release 2.1 read the same bit from the
net of ``pose_data[52]`` after its output buffer, because a 67 um branch on
the beat register's own output had delayed ``pose_data[52]`` by 99 ps at
SS. The two interrupt registers are built as ``irq_fail_status`` and
``irq_fail_enable`` are, with bit 2 of the write data in place of bit 1. The ``irq`` register's next state gains the term
``irq_stop_status_next & irq_stop_enable_next``, so ``irq`` still changes
on the same edge as IRQ_STATUS.

13 Release 3.0 speed grade
==========================

Release 3.0 runs ``clk`` at 1.000 ns (1 GHz) at SS, 0.63 V and 100 C, with
5% OCV and the clock uncertainty of release 2.0, 35 ps for setup and 8 ps
for hold. Its function is that of release 2.1, and it keeps the outline of
414.72 x 106.92 um, the pins and the pin order. Every other target of the
requirements stands. The port budgets stay in picoseconds (section 6).

The tree holds one design. The testbench is the patched testbench of
release 2.1, run at the new period through its period argument
(``+period_ns=1.0``). VERSION stays 0x00010220, because the function is
that of release 2.1 and software needs nothing from the speed grade.

The floorplan, the power grid and the clock tree of revision B are kept
(sections 6 to 8). These are the clock entry and the tree of section 7
with its SRAM clock lead, the macros and the list macros in their places,
the 8 um cell-free strip in front of the hypothesis macros' pin faces, the
2 um strips free of via stacks in front of every macro pin face, and the
two-row via stacks. The limits of 350 ps of insertion delay and 80 ps of
skew are absolute, so they take a larger share of the shorter period, 35%
and 8% of the cycle against 31.5% and 7.2% at 1.111 ns. The dynamic power
of the logic rises by about 11% with the clock. The static drop is
measured with the SRAM powers of section 8, and the run record also gives
it, as an estimate, with those powers scaled by 1,000/900.

13.1 Timing budget
------------------

A register-to-register path at SS that meets the aim of +20 ps has about
810 ps for logic and wire. The derivation is given below. The data path,
clock-to-Q included, is derated by 1.05.

.. table:: Register-to-register budget at 1.000 ns

   ==========================================  ==============
   Item                                        Value (ps)
   ==========================================  ==============
   clock period                                1,000
   setup uncertainty                           -35
   setup time of the capturing flop            about -20
   clock-path derate                           about -10
   aim of the revision                         -20
   left for the derated data path              915
   data path before derate, 915 / 1.05         871
   clock-to-Q                                  about -55
   logic and wire                              816, about 810
   ==========================================  ==============

13.2 Setup screen
-----------------

The worst paths of release 2.0 are over this budget. They are the FMA from
its 77-bit sum to the leading-zero count, with 951 ps of data path through
27 gates, and the scoring pipeline's depth products from stage 3 into
stage 4. A path keeps the slack it had in the 2.0 sign-off less 111 ps for the
period, so every path with less than 131 ps of slack there misses the aim
as well. Paths from registers into SRAM inputs also lose the SRAM clock's
lead of 20 to 30 ps (section 7), and their screen is raised by that lead.

The first placed run at 1 GHz (run r24) is made on the RTL with the
function of release 2.1 folded in and no other change. It lists every setup
endpoint below +20 ps plus the loss between repair and extracted sign-off,
by unit, logic depth and wire length. Until release 3.0 had measured that
loss, the 15 ps that release 2.0 allowed for it was used, which put the
screen at +35 ps. The trials of run r25 measured no loss: repaired at a
40 ps margin, a trial read +66.5 ps in the flow's final report and +74.1 ps
at sign-off. The list decides the RTL changes. A path whose logic
depth sets its delay is restructured in the RTL and is not left to
threshold-voltage swaps.

13.3 Cycle budgets
------------------

The cycle budgets below are fixed and must hold after every RTL change of
release 3.0. The figures of release 2.1 and of the current design are given
beside them.

.. table:: Cycle budgets of release 3.0

   ==========================================  ========================  ==============================  ================
   Budget                                      Limit                     Release 2.1                     Current design
   ==========================================  ========================  ==============================  ================
   ranking pass                                one cycle                 one cycle (section 3.3)         one cycle
   read request on correspondence port A to    at most 14 cycles, for    12 cycles (section 3.6)         12 cycles
   the survivor's count written                any bank
   FMA latency                                 may change, with the      six stages, results written 8   six stages
                                               solver programs           cycles after fetch (sections
                                               rescheduled               3.8 and 3.9)
   cycles per 1,024-record problem,            at most 122,000           108,623                         120,015
   NUM_HYP = 32                                                                                          (section 5)
   ==========================================  ========================  ==============================  ================

A change of the FMA latency takes the solver programs through the compiler
again and regenerates the sequence ROM, because the programs are statically
scheduled for the pipeline latencies (section 3.9). The sustained run then
measures the cycles per problem again.

13.4 Repair and threshold voltage
---------------------------------

Setup repair runs with a margin of the aim, 20 ps, plus the measured loss
between repair and extracted sign-off. SLVT cells stay under the 35% limit
of the requirements, and the revision aims at no more than 20% of cells.

The flow repairs hold at FF in both modes, ``func`` and ``shift``, from the
one database. After the tree, one repair pass runs with ``test_mode`` at 1
and every input that the tester drives timed on ``clk`` with no minimum
delay, the APB inputs among them. Since release 3.4 the APB inputs are
repaired in that pass as if the tester drove them 10 ps early, because
their routed hold came out up to 21 ps below this pass's estimate (section
15), and an output port that the pass leaves on a hold cell gets a buffer
after it, which keeps the port's slew within its limit. No fixed buffer is added in the ECO stage, and the two BUFx2 that release 2.0 put on each of the 48 APB
address, data and strobe inputs are removed. The hold repairs after the
tree use the kit's hold cells (HB1 to HB4) beside buffers, since they give
more delay for their area, and the own tree check counts them with the
hold buffers.

The gates that first read each correspondence macro's data are kept in the
band between the two bank rows by a placement region, where every bank's
pin channel opens. Left free they were placed west of bank 4 at the south
edge, and global routing overflowed over that bank (run r25).

13.5 Targets of the revision
----------------------------

The revision's own targets, beside those of the requirements, are given
below. A miss of one of these aims is not a failure of the block. A miss of
a limit of the requirements is.

.. table:: Targets of release 3.0

   ==============================================  ==============================================
   Target                                          Aim
   ==============================================  ==============================================
   setup slack at SS, func, extracted              at least +20 ps
   hold in modes func and shift at FF              met by the flow's own repair
   overflow handed to detailed routing             none
   SLVT share of cells                             at most 20%
   hold-buffer area, share of cell area            at most 3%
   skew at SS, SRAM clock pins included            at most 40 ps
   worst SRAM window at SS                         at most 35 ps
   LEF pins, pin order and outline                 as in release 2.0
   ==============================================  ==============================================

The setup aim is a goal of the sign-off configuration.

13.6 RTL freeze of release 3.0
------------------------------

The RTL of release 3.0 is frozen at commit 378e9f0, after the two
changes that run r24 decided, the FMA of section 3.8 and the scoring
pipeline of section 3.6. Placed timing at 1 GHz, with scan flops, clock
gates, OCV and uncertainty in, was within 5% of the period (50 ps) before
routing: the placed worst setup slack at SS was +52.4 ps in run r25 and
+20.9 ps in run r26, both with ideal clocks. The outline is not derived
again, because it stays that of release 2.0. From the freeze on, the
rules of section 10 apply, and every RTL change names its reason in its
commit message.

The changes kept every cycle budget of section 13.3, as the table shows.

.. table:: Cycle budgets at the freeze of release 3.0

   ==========================================  ==============  ==============
   Budget                                      Release 2.1     Release 3.0
   ==========================================  ==============  ==============
   ranking pass                                one cycle       one cycle
   port-A read request to result               10 cycles       10 cycles
   port-A read request to count written        12 cycles       12 cycles
   FMA latency                                 six stages      six stages
   cycles per 1,024-record problem             108,623         108,623
   ==========================================  ==============  ==============

The FMA and the scoring pipeline hold 120 and 311 more flops than in
release 2.1.

14 Release 3.1 power recovery
=============================

Release 3.1 recovers logic power at the 1 GHz speed grade of release 3.0.
The function, VERSION (0x00010220), the clocks and modes of section 2, the
outline, the pins and pin order, the floorplan of revision B and the power
grid are those of release 3.0. The crossing and reset bounds are those of
section 2.1.

14.1 Power of release 3.0
-------------------------

Run r31 breaks down the power of the release 3.0 layout (run r29) on the
sign-off power check's own workload at TT. The total is the signed-off
120.356 mW, of which the SRAM share is 99.392 mW, an estimate from the
kit's abstract views and the assumed SRAM powers. The 20.964 mW of logic
divide as below.

.. table:: Logic power of release 3.0 (run r31)

   ==========================================  ==========  ========
   Class                                       Power (mW)  Of logic
   ==========================================  ==========  ========
   register clock pins, 12,047 registers       10.11       48%
   clock tree buffers and inverters            5.86        28%
   combinational logic                         4.20        20%
   other register power, clock gates and mux   0.70        3%
   leakage of the standard cells               0.09        0.4%
   ==========================================  ==========  ========

The clock network and the register clock pins take three quarters of the
logic power. Of the 12,047 registers, 9,374 hold through an enable in their
data path and see every edge of their clock. 183 register groups of 9,278 bits load
in under a quarter of the cycles and spend 8.4 mW on their clock pins. The
largest is the solver's register file, 4,096 bits loaded in 0.6% of the
cycles.

14.2 Register clock gating
--------------------------

Synthesis infers a clock gate of the kit's ICG cell for every group of at
least 8 register bits that share an enable. A register's clock pin costs
about 0.84 uW at 1 GHz (10.114 mW over 12,047 registers), and a gate whose
clock runs costs about 1 uW, as the four unit gates take 0.004 mW. A bit
loaded in a quarter of the cycles saves about 0.63 uW behind a gate, so a
gate pays for itself from about 2 bits. The minimum is set at 8 bits to
bound the number of gates, because each gate is a sink that the tree
builder must balance. The release build of 3.1 has 1,087 gates over 8,564
bits, about 8 registers to a gate.

The four unit gates of section 9 stay, so a register can sit behind two
gates in series. The scan swap puts the test enable of every inferred gate
on ``scan_en``. A gate is derived from its registers' own enable, so the
enable of a register with a synchronous reset includes the reset. The
equivalence check proves the gated netlist equal to the RTL, with the
gating hints of synthesis standing for the enables that the gates replace.

14.3 Registers kept out of inference
------------------------------------

The address, control, write data and read capture registers that the SRAM
clock check pairs with each macro, in the 31 groups below, are kept out of
inference. A gate in front of these registers alone would add its delay to
the window between the macro's clock and its registers and to the SRAM
clock's lead of section 7, because the SRAM clock pins are not gated.

.. table:: Register groups kept out of inference

   ==================  ======  ====================================================
   Store               Groups  Registers
   ==================  ======  ====================================================
   correspondences     11      buffer, index and stage of read ports A and B, read
                               data, and the load unit's write port
   hypotheses          8       read port 0 and its capture, the solver's read and
                               write ports
   inlier lists        12      pending writes, read data of both lists, write port
   ==================  ======  ====================================================

The registers of the APB crossing are kept out as well. They stand in the
band between the hypothesis macros, the tightest place of the die for
global routing, where a build with their gates handed one gcell edge of
overflow to detailed routing (capacity 15, usage 16). They draw 0.13 mW of
the 20.964 mW of logic, so their gates would save little.

14.4 Enable paths
-----------------

A gate's clock leads that of its registers, by 56 to 133 ps (66 ps at the
median) over the 982 gates of the first tree built with inferred gates.
The setup screen of section 13.2 therefore takes a fixed lead of 135 ps
off the slack of every enable path on the placed layout with ideal clocks.
The placed trial of the release 3.0 RTL with inferred gates had no enable
path under the screen of 35 ps.

14.5 Enables for power in the RTL
---------------------------------

The FMA's stage registers had no enable and loaded on every edge while the
solver ran, also with no valid operation in the stage. In run r31 they
drew 1.35 mW over 828 bits, and the FMA's valid chain was high in 61% of
the cycles while the solver's clock ran in 93%, so about a third of their
loads carried no valid operation. In release 3.1 they, the FMA's result and the
solver's operand registers load only with a valid operation, so the
inferred gates stop them. The groups hold 925 bits and are given below.

.. table:: Register groups given an enable for power

   ===================================  =========================================
   Registers                            Loaded when
   ===================================  =========================================
   FMA stage 1 (``s1_*``)               the FMA's input holds a valid operation
   FMA stages 2 to 5, ``out_result``    the stage before holds a valid operation
   ``x_a``, ``x_b``, ``x_c``            the instruction register holds a valid
                                        instruction
   ===================================  =========================================

No cycle changes. An enable added for power changes no output when it is held
at 1, so the clock-gate bench asserts, for every one of these groups, that it
holds its value in every cycle in which its enable is low.

14.6 SRAM clocks
----------------

The SRAM clock pins are not gated. The global-route stage aims each SRAM
clock and the ECO stage trims it by buffer threshold voltage, as in
section 7. In the first gated trials the routed SRAM clocks arrived up to
18 ps earlier than the global routes had foretold, beyond the reach of the
trim. The ECO stage of release 3.1 therefore inserts a BUFx2 in RVT on the
wire to the near buffer of any SRAM whose routed clock the trim leaves more
than 8 ps early, and the trim runs again. Only the new buffer is legalized,
beside the near buffer, and only its two nets are routed again. The buffer
adds 16 to 37 ps, so smaller misses are left to the trim's 4 ps tolerance.
A trial that hung such macros on later tree nets routed those nets again
and moved the latest register by 7 ps.

14.7 Threshold-voltage recovery
-------------------------------

After closure, in the ECO stage, data-path cells move in place to a higher
threshold voltage, from SLVT to LVT and from LVT to RVT, with the same
footprint. A cell moves only where the worst setup path through it stays
above a margin of 30 ps, the aim of +20 ps plus 10 ps. Sign-off read better
than the flow's final report on the worst path in both 1 GHz records
(+74.1 against +66.5 ps in trial B of run r25, +86.4 against +80.8 ps in
release 3.0), so no loss is added to the aim. The 10 ps remain, because the
swaps leave thousands of paths near the margin and the two timers were
compared on the worst path alone.

Every cell of the clock network, traced from ``clk`` and ``pclk``, stays
as built, and so do the registers, the clock gates, the spare cells and
every don't-touch cell. Setup at SS and hold at FF are timed again in modes
``func`` and ``shift``, and a swap is undone where a path falls under 30 ps
of setup or under the repair's hold margin of 20 ps (or under a path's
hold slack before the swaps, where that is smaller). Leakage is 0.4% of
the logic power at TT, so the gain in the sign-off figure is small.

14.8 Hold cells
---------------

Hold cells take 0.046 mW in run r31, 0.22% of the logic power. The scan
chains are therefore not reordered for power, and the 12 chains stay within
10% of each other.

14.9 Targets of the release
---------------------------

The targets of release 3.1 are given below. The power goal and the setup
aim are goals of the sign-off configuration. A miss of one of these aims is
not a failure of the block. A miss of a limit of the requirements is.

.. table:: Targets of release 3.1

   ==============================================  ==============================================
   Target                                          Aim
   ==============================================  ==============================================
   logic power on the workload at TT               at least 15% under 20.964 mW, at most 17.82 mW
   sign-off ``power_mw``, SRAM share unchanged     at most 117.2 mW
   setup slack at SS, func, extracted              at least +20 ps
   hold in modes func and shift at FF              met by the flow's own repair
   overflow handed to detailed routing             none
   SLVT share of cells                             at most 20%
   hold-buffer area, share of cell area            at most 3%
   skew at SS, SRAM clock pins included            at most 40 ps
   worst SRAM window at SS                         at most 35 ps
   clock insertion delay                           at most 350 ps
   LEF pins, pin order and outline                 as in release 2.0
   cycles per 1,024-record problem                 those of release 3.0, no cycle added
   scan chains                                     12, within 10% of each other
   ==============================================  ==============================================

15 P3P repair, releases 3.2 to 3.4
==================================

Releases 3.2 to 3.4 are release 3.1 with the P3P program of section 3.9.
Release 3.2 refines the chosen root on the distance equations and checks
it. Release 3.3 also spans each line of the degenerate conic through its
largest component. Release 3.4 takes s0 to s2 in the order of their longest
side, bounds the start of the cubic's root by its cubic growth, meets each
line with the pencil member G - gamma D0, screens the candidates against a
floor relative to their depths and chooses them by the offset of s3 from its
bearing line. The solver machine, every other unit, the ports, the register
map, VERSION and the interrupts are those of release 3.1. Only the compiled
programs change. In release 3.4 the P3P block takes 1,397 slots for each
hypothesis of a pair, the sequence ROM holds 3,199 words, and a problem
takes 120,015 cycles (section 5).

Each layout is built by the flow of release 3.1 from the new netlist, in the
same outline and with the same pins. For release 3.4 the flow's hold pass of
the test paths gives the APB inputs 10 ps more (section 13.4), since the
first build of the repaired program missed hold in mode ``shift`` at FF by
0.9 ps on an APB address input, the pass buffers an output port that it
leaves on a hold cell, and the strip in front of the hypothesis pin faces
widens from 8 to 10 um (section 6). Its targets are those of release 3.1
in section 14.9, except that the cycles per problem must stay within the
limit of 122,000, and a miss of one of those aims is written down with its
cause.
