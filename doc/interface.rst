..
   ------------------------------------------------------------------
   interface.rst
   PRESTATYN-RANSAC ports, registers and reset behaviour
   ------------------------------------------------------------------

========================================
PRESTATYN-RANSAC interface specification
========================================

1 Ports
=======

The block has the ports below. Delays are the budgets outside the block,
counted from the mean clock arrival at the block's registers. Input minimum
delays and output minimum delays are 0 ps. Release 2.1 is the 900 MHz part,
and releases 3.0 and 3.1 are the 1 GHz speed grade of the same function.
Only the period of ``clk`` differs between the two speeds. The budgets are
the same in picoseconds, so at 1 GHz each port path has 111 ps less inside
the block.

.. table:: Ports

   ==============  =====  =====  ======  ============  ================  ===========================================
   Port            Dir    Width  Edge    Release 2.1   Release 3.0, 3.1  Function
   ==============  =====  =====  ======  ============  ================  ===========================================
   clk             in     1      west    1.111 ns      1.000 ns          core clock, at the middle of the edge
   rst_n           in     1      west    async         async             core reset, active low
   pclk            in     1      west    5.0 ns        5.0 ns            APB clock, asynchronous to clk
   presetn         in     1      west    async         async             APB reset, active low
   corr_valid      in     1      north   450 ps, clk   450 ps, clk       correspondence beat valid
   corr_ready      out    1      north   450 ps, clk   450 ps, clk       correspondence beat accepted
   corr_data       in     80     north   450 ps, clk   450 ps, clk       correspondence bit stream
   corr_last       in     1      north   450 ps, clk   450 ps, clk       last beat of a problem
   pose_valid      out    1      south   500 ps, clk   500 ps, clk       pose beat valid
   pose_ready      in     1      south   500 ps, clk   500 ps, clk       pose beat accepted
   pose_data       out    64     south   500 ps, clk   500 ps, clk       pose beat
   pose_last       out    1      south   500 ps, clk   500 ps, clk       fourth beat of a pose
   apb_psel        in     1      west    2.5 ns, pclk  2.5 ns, pclk      APB select
   apb_penable     in     1      west    2.5 ns, pclk  2.5 ns, pclk      APB enable
   apb_pwrite      in     1      west    2.5 ns, pclk  2.5 ns, pclk      APB write
   apb_paddr       in     12     west    2.5 ns, pclk  2.5 ns, pclk      APB byte address
   apb_pwdata      in     32     west    2.5 ns, pclk  2.5 ns, pclk      APB write data
   apb_pstrb       in     4      west    2.5 ns, pclk  2.5 ns, pclk      APB write strobes
   apb_prdata      out    32     west    2.5 ns, pclk  2.5 ns, pclk      APB read data
   apb_pready      out    1      west    2.5 ns, pclk  2.5 ns, pclk      APB ready
   apb_pslverr     out    1      west    2.5 ns, pclk  2.5 ns, pclk      APB error
   irq             out    1      west    550 ps, clk   550 ps, clk       interrupt, active high, level
   test_mode       in     1      west    static        static            1 in scan test
   scan_en         in     1      west    10 ns, clk    10 ns, clk        scan shift enable
   scan_in         in     12     west    10 ns, clk    10 ns, clk        scan chain inputs
   scan_out        out    12     west    10 ns, clk    10 ns, clk        scan chain outputs
   ==============  =====  =====  ======  ============  ================  ===========================================

``test_mode`` must be 0 in functional operation. ``scan_en`` must be 0
whenever ``test_mode`` is 0.

2 Correspondence input
======================

2.1 Handshake
-------------

A beat is transferred on a rising edge of ``clk`` at which ``corr_valid`` and
``corr_ready`` are both 1. ``corr_data`` and ``corr_last`` must be stable while
``corr_valid`` is 1 and the beat has not been accepted. The block may hold
``corr_ready`` low for any number of cycles. The sender may insert any number
of idle cycles between beats.

2.2 Record packing
------------------

Records are packed least significant bit first into a continuous bit stream.
Bit k of the stream is bit (k mod 80) of beat floor(k / 80), counted from the
first beat of the problem, and record j occupies stream bits 96j to 96j + 95.
Five records therefore take six beats. ``corr_last`` marks the last beat of a
problem. The bits after the last whole record are padding and are ignored. N,
the number of records of the problem, is the number of whole records received.

.. table:: Problem sizes and beats

   ==========  =======  ==================================
   Records N   Beats    Note
   ==========  =======  ==================================
   0           1        one beat holds no whole record
   1           2
   5           6
   1,023       1,228
   1,024       1,229
   1,025       1,230    record 1,024 discarded, truncated
   ==========  =======  ==================================

The number of beats for N records is ceil(96 N / 80), at least 1. A problem
with more than 1,024 records keeps the first 1,024 and sets the status bit
``truncated``.

2.3 Record fields
-----------------

A record holds, from bit 0: x, y and z (signed 16-bit map coordinates relative
to the local anchor, in map units), u and v (signed 16-bit normalized image
coordinates in Q2.13, so 8,192 is 1.0) and a 16-bit feature ID. The bearing
of a record is the direction (u, v, 1) in the camera frame.

The camera centre must lie within the range of the map coordinates (-32,768
to 32,767 map units on each axis). For a camera beyond it, the pose is not
defined.

2.4 Buffering
-------------

The block holds two problems: one being solved and one being loaded. While
both buffers hold problems that are not finished, ``corr_ready`` is 0. A
buffer is freed when its pose has been handed to the pose output, so a stalled
pose output eventually stops the correspondence input.

3 Pose output
=============

3.1 Handshake
-------------

A beat is transferred on a rising edge of ``clk`` at which ``pose_valid`` and
``pose_ready`` are both 1. While ``pose_valid`` is 1 the beat is held until
accepted. Every problem, including an empty or failed one, gives exactly one
pose of four beats, in the order the problems arrived.

3.2 Beats
---------

Each pose is four 64-bit beats, and ``pose_last`` is 1 on the fourth. FP32
values are IEEE binary32 and are always finite.

.. table:: Pose beats

   ====  ===========================  =================================================
   Beat  pose_data[31:0]              pose_data[63:32]
   ====  ===========================  =================================================
   0     qw                           qx
   1     qy                           qz
   2     tx                           ty
   3     tz                           [47:32] inlier count, [63:48] status
   ====  ===========================  =================================================

The quaternion (qw, qx, qy, qz) is a unit quaternion with qw >= 0 in the
Hamilton convention. With R = R(q), a map point p maps to the camera frame as
R p + t. The translation is in map units. The inlier count is the number of
inliers of the winning hypothesis among all N records.

The status word is given below.

.. table:: Status word

   ======  ===================  ====================================================================
   Bit     Name                 Meaning
   ======  ===================  ====================================================================
   0       refined              three Gauss-Newton iterations completed
   1       no_hypothesis        every hypothesis was invalid; the pose and count are zero
   2       too_few              fewer than four records; the pose and count are zero
   3       truncated            more than 1,024 records were received
   4       refine_stopped       refinement stopped early; the last good pose is sent
   5       list_truncated       more than 256 inliers; only the first 256 were listed and used
   7:6     reserved             zero
   15:8    problem number       counts problems from 0 after the core reset, modulo 256
   ======  ===================  ====================================================================

4 Registers
===========

4.1 Access
----------

The registers are reached through a 32-bit APB slave on ``pclk``. Every
register is 32 bits wide and word aligned. An access to an address that is not
listed, or not word aligned, completes with ``apb_pslverr`` = 1; a read then
returns zero and a write has no effect. A write to a read-only register is
ignored and completes without error. Writes honour ``apb_pstrb``. The slave
samples an access when ``apb_psel`` is 1 and always inserts wait states, so
``apb_penable`` is not used. Each access is carried across to the core clock
and back. A read of the list that the inlier pass is writing also waits one
``clk`` cycle for each write in its way, up to 256. Access times are counted
in ``pclk`` cycles from the setup cycle to the cycle in which ``apb_pready``
is 1, both included, and are given below.

.. table:: Access times

   =================================================  ===========  ================
   Access                                             Release 2.1  Release 3.0, 3.1
   =================================================  ===========  ================
   register access                                    5 to 8       5 to 8
   inlier-list read                                   6 to 9       6 to 9
   read of the list being written by the inlier pass  6 to 66      6 to 61
   access that fails in the core reset                at most 8    at most 8
   =================================================  ===========  ================

The 256 ``clk`` cycles of writes last 284 ns on release 2.1 and 256 ns on
releases 3.0 and 3.1, and add at most 57 and 52 ``pclk`` cycles to an
inlier-list read. While the core is in reset every access completes with
``apb_pslverr`` = 1.

4.2 Register map
----------------

The registers are listed below. The Release column gives the release from
which a field exists. A field of release 1.2 reads 0 and ignores writes on a
release 1.1 part, and a field of release 2.1 does the same on any earlier
part. Software recognizes the function by VERSION[31:8].

.. table:: Register map

   ==========  ============  ======  ===========  ===============================================  =============
   Address     Name          Access  Reset        Fields                                           Release
   ==========  ============  ======  ===========  ===============================================  =============
   0x000       ID            RO      0x52414E53   block identification                             1.1
   0x004       VERSION       RO      0x00010220   [7:0] NUM_HYP, [31:8] version 0x000102           2.1, 3.0-3.4
                                     0x00010120   [7:0] NUM_HYP, [31:8] version 0x000101           1.2, 2.0
                                     0x00010020   [7:0] NUM_HYP, [31:8] version 0x000100           1.1
   0x008       THRESH        RW      0x00000029   [15:0] inlier threshold, unsigned Q0.16          1.1
   0x00C       ZMIN          RW      0x00000010   [17:0] minimum camera-frame depth, map units     1.1
   0x010       SEED          RW      0x1ACE2023   [31:0] sampler seed                              1.1
   0x014       STATUS        RO      0x00000000   [0] busy, [1] buffer 0 full, [2] buffer 1        1.1
                                                  full, [15:8] problems done, [31:16] last
                                                  status word
   0x018       IRQ_STATUS    W1C     0x00000000   [0] pose sent                                    1.1
                                                  [1] pose failed                                  1.2
                                                  [2] refine stopped                               2.1
   0x01C       IRQ_ENABLE    RW      0x00000000   [0] pose sent                                    1.1
                                                  [1] pose failed                                  1.2
                                                  [2] refine stopped                               2.1
   0x020       LIST0_INFO    RO      0x00000000   [31] valid, [23:16] problem number,              1.1
                                                  [10:0] total inliers
   0x024       LIST1_INFO    RO      0x00000000   as LIST0_INFO, for list 1                        1.1
   0x400       LIST0         RO      none         inlier list 0, entry k at 0x400 + 4k             1.1
   0x800       LIST1         RO      none         inlier list 1, entry k at 0x800 + 4k             1.1
   ==========  ============  ======  ===========  ===============================================  =============

The reset values of VERSION are those at NUM_HYP 32. Releases 3.0 to 3.4
keep VERSION at 0x00010220, because their registers, ports and interrupts
are those of release 2.1. Software needs nothing from the speed grade, from
the power recovery of release 3.1 or from the P3P repairs of releases 3.2
to 3.4, and no register tells these releases apart.

Reserved bits read 0 and must be written 0. Software enables IRQ_ENABLE[2]
only when VERSION[31:8] is 0x000102 or more.

THRESH, ZMIN and SEED are captured when the block takes a loaded problem to
solve, which is after the previous problem's pose has been handed to the pose
output. A write therefore takes effect at the next problem taken and never
changes a problem in flight. A problem taken between two of these writes uses
the values written so far. A ZMIN below 1 is read as 1.

The fields of STATUS are given below.

.. table:: STATUS fields

   =====  =================  ==================================================================
   Bits   Field              Meaning
   =====  =================  ==================================================================
   0      busy               1 from when a problem is taken to solve until its pose is handed
                             to the pose output. A pose held at a stalled output does not
                             count.
   1      buffer 0 full      1 for a problem in buffer 0, set within three ``clk`` edges of
                             the acceptance of its last beat and cleared when its pose is
                             handed to the pose output
   2      buffer 1 full      as bit 1, for buffer 1
   7:3    reserved           zero
   15:8   problems done      poses sent since the core reset, modulo 256
   31:16  last status word   status word of the last pose handed to the pose output
   =====  =================  ==================================================================

An inlier-list entry holds the correspondence index in [9:0] and the feature
ID in [25:10]; bits [31:26] are zero. Entries at and above the listed count
(the smaller of the total and 256) hold stale data.

4.3 Interrupt
-------------

A pose is sent when its fourth beat is accepted on the pose output. Every pose
sent sets IRQ_STATUS[0]. A pose sent with ``no_hypothesis`` or ``too_few`` set
in its status word also sets IRQ_STATUS[1], so software can fall back when
relocalization fails without reading the status of every pose. A pose sent
with ``refine_stopped`` set in its status word sets IRQ_STATUS[2], which tells
software that the last good pose was sent in place of a fully refined one. A
pose sets bit 0 and every other bit whose condition its status word meets.
Each bit is taken from the status word of the pose being sent, so a pose that
follows at once from a stalled output never changes the outcome of the one
before it, although STATUS[31:16] already shows the following pose's status
in the next cycle.

The pose output registers the event before it reaches IRQ_STATUS. The cycles
of a set are given below for bits 0 to 2 alike. Cycle n is the ``clk`` cycle
in which ``pose_valid``, ``pose_ready`` and ``pose_last`` are all 1, so that
the fourth beat is accepted on the edge that ends it. A clear is counted in
the cycle in which the register block applies the write.

.. table:: Interrupt set cycles

   =====  ==============================  ======================================  ==========================================
   Cycle  Pose output                     IRQ_STATUS bit and ``irq``              Clear applied in this cycle
   =====  ==============================  ======================================  ==========================================
   n      fourth beat accepted            previous value                          clears the bit at the end of cycle n
   n+1    event register is 1             previous value, or 0 after a clear in   loses to the set, the bit reads 1 from
                                          cycle n                                 cycle n+2
   n+2                                    1, and ``irq`` 1 if the bit is enabled  clears the bit
   =====  ==============================  ======================================  ==========================================

Writing 1 to a bit of IRQ_STATUS, with ``apb_pstrb[0]`` = 1, clears that bit
alone. A set is never lost. A clear applied in cycle n+1 loses to the set. A
clear applied in cycle n takes effect, and the pose sets the bit again from
cycle n+2, so the bit reads 0 in cycle n+1 only. Where ``irq`` was 1 on that
bit alone it drops to 0 for that one ``clk`` cycle (1.111 ns on release
2.1, 1.000 ns on releases 3.0 and 3.1).

``irq`` is 1 while any of bits 0 to 2 of IRQ_STATUS and the same bit of
IRQ_ENABLE are both 1. It is driven from a register and changes on the same
``clk`` edge as IRQ_STATUS.

4.4 Inlier lists
----------------

Problem number p writes list p mod 2. The valid flag of a list is cleared when
the inlier pass of a problem starts writing it and set, with that problem's
number and total, when the pass ends. Software reads the list's INFO register,
then the entries, then INFO again. The entries are consistent if both reads
show the valid flag at 1 and the same problem number. This holds as long as
the core is not reset between the two reads and fewer than 256 problems arrive
between the problem that wrote the list and the second read. The problem
number is counted modulo 256, so problem p + 256 writes list p mod 2 with the
same number as problem p.

5 Requests that meet
====================

The outcome where two requests meet on one resource is given below.

.. table:: Requests that meet

   ==============================================  ============================================================
   Case                                            Outcome
   ==============================================  ============================================================
   APB write to THRESH, ZMIN or SEED while a       the problem in flight keeps its captured values, and the
   problem runs                                    next problem taken uses the new value, even one loaded
                                                   before the write
   APB write of 1 to IRQ_STATUS applied in the     each bit that the pose sets reads 1 from cycle n+2 (set
   event cycle n+1 of a pose (section 4.3)         wins), and a written bit that the pose does not set is
                                                   cleared
   APB write of 1 to IRQ_STATUS applied in the     the written bits read 0 in cycle n+1, and each bit that the
   accept cycle n of a pose (section 4.3)          pose sets reads 1 again from cycle n+2, so ``irq`` is 0 in
                                                   cycle n+1 where it was 1 on those bits alone
   pose output stalled with a failed and a good    each pose sets IRQ_STATUS[1] from its own status word, two
   pose back to back                               cycles after its fourth beat is accepted
   pose output stalled with a pose with            each pose sets IRQ_STATUS[2] from its own status word, two
   ``refine_stopped`` and one without, back to     cycles after its fourth beat is accepted, and the pose
   back, in either order                           without it never sets bit 2
   0xFFFFFFFF written to IRQ_ENABLE by software    a release 2.0 part ignores bit 2, but a release 2.1, 3.0 or
   for release 2.0 or earlier                      3.1 part enables it, so the first pose with
                                                   ``refine_stopped`` holds ``irq`` at 1 until software writes
                                                   1 to IRQ_STATUS[2]
   APB read of a list while the inlier pass        the read returns the word before or after the write, and
   writes the same list                            the list's valid flag reads 0; the order is free
   APB read of the other list                      returns that list's entries, unaffected
   both buffers full                               corr_ready is 0 until the older problem's pose has been
                                                   handed to the pose output
   pose output stalled while the next problem      the next problem waits with its pose in the sequencer; the
   finishes                                        buffer it uses stays held
   scoring and solver read the same buffer         scoring has priority; the solver waits
   ==============================================  ============================================================

6 Resets
========

6.1 Minimum length
------------------

Each reset must be held low for at least 16 ``pclk`` cycles (80 ns), alone or
together. This is the slowest handshake that a reset must clear: the register
crossing needs the core reset to be seen by the ``pclk`` side through its
synchronizer and by the ``clk`` side, and the longest such wait is below 8
``pclk`` cycles.

6.2 Core reset alone
--------------------

While ``rst_n`` is low, ``corr_ready`` and ``pose_valid`` are 0 from the
assertion on, with no further beat accepted or offered. The problem being
loaded, the problem being solved and the pose being sent are abandoned, and
the problem number restarts at 0. APB accesses complete with
``apb_pslverr`` = 1, except that an access already accepted by the core side
before the reset may complete normally. The feature matcher and the
sensor-fusion input are expected to be reset with ``rst_n`` and to restart at
a problem and pose boundary. The register values return to their reset values,
so every bit of IRQ_STATUS and IRQ_ENABLE, bit 2 included, reads 0 and ``irq``
is 0. A pose event registered in the pose output is dropped and sets no bit.

6.3 APB reset alone
-------------------

While ``presetn`` is low, ``apb_pready`` is 0. An access in progress is
abandoned: a write may or may not take effect. The core keeps running and its
registers keep their values. The interrupt registers and ``irq`` are on the
core reset, so an APB reset alone leaves IRQ_STATUS, IRQ_ENABLE and ``irq``
as they are, bit 2 included, and a pose sent meanwhile still sets its bits.

6.4 After a reset
-----------------

The first beat offered in the first cycle after the core reset ends is
accepted within four ``clk`` edges, the reset synchronizer's release and the
load unit's ready register. An APB access in the first ``pclk`` cycle after
either reset ends completes normally.

An access that starts while the ``pclk`` side still sees the core in reset
waits up to five ``pclk`` cycles for the synchronized reset to clear, on top
of the access times of section 4.1. It takes at most 13 ``pclk`` cycles as a
register access and 14 as an inlier-list read. If the reset has not cleared
within those five cycles, the access completes with ``apb_pslverr`` = 1.

After an APB reset that abandoned an inlier-list read, the first access waits
in the core until that read has completed. It can therefore take as long as a
read of the list being written by the inlier pass (section 4.1).
