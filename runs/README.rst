..
   ------------------------------------------------------------------
   README.rst
   Table of the implementation runs
   ------------------------------------------------------------------

=====================
PRESTATYN-RANSAC runs
=====================

Each run that decided something has a record beside this table. Slacks are
the worst at the slow corner of the functional mode unless the column says
otherwise, and from sign-off where the run reached it. A dash marks a figure
the run did not reach.

.. table:: Runs

   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | Run | Commit  | NUM_HYP | Stage reached  | WNS (ps)   | TNS | Hold (ps)  | Overflow     | DRC      | Area           |
   +=====+=========+=========+================+============+=====+============+==============+==========+================+
   | r01 | 10b8e9e | 64      | placement      | +55.3      | 0   | -          | 0.0997       | -        | 66,206 cells   |
   |     |         |         |                | (ideal     |     |            | (placement)  |          | synthesized    |
   |     |         |         |                | clocks)    |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r02 | afc2941 | 32      | synthesis      | +2         | -   | -          | -            | -        | 62,015 cells   |
   |     |         |         |                | (estimate) |     |            |              |          | synthesized    |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r03 | afc2941 | 32      | bench,         | -          | -   | -          | -            | -        | -              |
   |     |         |         | coverage,      |            |     |            |              |          |                |
   |     |         |         | mutants        |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r04 | 336e41e | 32      | full sign-off  | +33.4      | 0   | -43.8      | 51 edges     | 331      | 10,294 um2     |
   |     |         |         |                |            |     | (shift     | (global      | (M6.W.2) | cells          |
   |     |         |         |                |            |     | removal)   | route)       |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r05 | 768f0b2 | 32      | full sign-off  | +59.9      | 0   | +7.0       | 87 edges, 92 | 0        | 10,346 um2     |
   |     |         |         |                |            |     | (shift FF) | tracks       |          | cells, 53.9%   |
   |     |         |         |                |            |     |            | (global      |          |                |
   |     |         |         |                |            |     |            | route); 0    |          |                |
   |     |         |         |                |            |     |            | router       |          |                |
   |     |         |         |                |            |     |            | violations   |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r06 | d66186f | 32      | full sign-off, | +46.9      | 0   | +8.9       | 115 tracks,  | 0        | 10,305 um2     |
   |     |         |         | clean make     |            |     | (FF, SRAM  | 109 edges    |          | cells, 53.8%   |
   |     |         |         | signoff: PASS  |            |     | write      | (global      |          |                |
   |     |         |         |                |            |     | data)      | route); 0    |          |                |
   |     |         |         |                |            |     |            | router       |          |                |
   |     |         |         |                |            |     |            | violations   |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r07 | 17e0404 | 32      | release run on | +46.9      | 0   | +8.9       | as r06       | 0        | as r06         |
   |     |         |         | the r06 build: |            |     |            |              |          |                |
   |     |         |         | PASS           |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r08 | 24766c8 | 32      | full sign-off, | +34.9      | 0   | +13.8      | 103 tracks,  | 0        | 10,277 um2     |
   |     | (flow   |         | make signoff   |            |     | (shift FF) | 98 edges     |          | cells, 53.7%   |
   |     | 3c27ad2)|         | of 1.1: PASS   |            |     |            | (first       |          |                |
   |     |         |         |                |            |     |            | global       |          |                |
   |     |         |         |                |            |     |            | route), 205  |          |                |
   |     |         |         |                |            |     |            | tracks, 195  |          |                |
   |     |         |         |                |            |     |            | edges after  |          |                |
   |     |         |         |                |            |     |            | the SRAM     |          |                |
   |     |         |         |                |            |     |            | aim (see     |          |                |
   |     |         |         |                |            |     |            | r10); 0      |          |                |
   |     |         |         |                |            |     |            | router       |          |                |
   |     |         |         |                |            |     |            | violations   |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r09 | a20ede3 | 32      | release run on | +34.9      | 0   | +13.8      | as r08       | 0        | as r08         |
   |     |         |         | the r08 build: |            |     |            |              |          |                |
   |     |         |         | PASS           |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r10 | d4d14c7 | 32      | clean make     | +34.9      | 0   | +13.8      | 1.1 as r08;  | 0        | 10,277 um2     |
   |     |         |         | signoff of 1.1 |            |     | (shift FF) | ECO: none on |          | (1.1), 10,284  |
   |     |         |         | and the 1.2    |            |     |            | the touched  |          | um2 (1.2), 89  |
   |     |         |         | ECO: PASS on   |            |     |            | nets; 0      |          | cells added,   |
   |     |         |         | both           |            |     |            | router       |          | 15 removed     |
   |     |         |         |                |            |     |            | violations   |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r11 | 3fc359e | 32      | release run of | +34.9      | 0   | +13.8      | as r10       | 0        | as r10         |
   |     |         |         | the ECO on the |            |     |            |              |          |                |
   |     |         |         | r10 build:     |            |     |            |              |          |                |
   |     |         |         | PASS           |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r12 | eb95993 | 32      | global route,  | +12.7 to   | 0   | -          | 1.1          | -        | -              |
   |     |         |         | 15 builds      | +94.2      |     |            | floorplan 89 |          |                |
   |     |         |         |                | (global    |     |            | edges; west  |          |                |
   |     |         |         |                | route)     |     |            | edge 21,     |          |                |
   |     |         |         |                |            |     |            | core edge    |          |                |
   |     |         |         |                |            |     |            | 106; J1 0    |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r13 | 45a225b | 32      | full sign-off: | +111.1     | 0   | +1.8       | 0 (as J1)    | 0        | 10,448 um2     |
   |     |         |         | FAIL on ir     |            |     | (shift FF) |              |          | cells          |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r14 | 8842fbf | 32      | full sign-off: | +91.4      | 0   | -10.2      | 1 edge       | 0        | 10,447 um2     |
   |     |         |         | FAIL on hold   |            |     | (shift FF) |              |          | cells          |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r15 | b2e838f | 32      | clean make     | +91.4      | 0   | +12.6 (FF) | 1 edge       | 0        | 10,454 um2     |
   |     |         |         | signoff: PASS  |            |     |            |              |          | cells, 54.1%   |
   |     |         |         | (own overflow  |            |     |            |              |          |                |
   |     |         |         | check fails)   |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r16 | 82eea83 | 32      | release run on | as r15     | 0   | as r15     | as r15       | 0        | as r15         |
   |     |         |         | the r15 build: |            |     |            |              |          |                |
   |     |         |         | PASS           |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r17 | 8256944 | 32      | global route   | +95.3 (B3) | 0   | +13.6 (B3, | 0 in B2 and  | 0 (B2,   | -              |
   |     |         |         | (series A and  |            |     | FF)        | B3; 1 edge   | B3)      |                |
   |     |         |         | B); B2 and B3  |            |     |            | in A0 to A3  |          |                |
   |     |         |         | to final and   |            |     |            | and B1       |          |                |
   |     |         |         | partial        |            |     |            |              |          |                |
   |     |         |         | sign-off       |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r18 | bc88855 | 32      | make signoff:  | +95.3      | 0   | +13.6 (FF) | 0            | 0        | 10,570 um2     |
   |     |         |         | FAIL on faults |            |     |            |              |          | cells          |
   |     |         |         | (disk full)    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r19 | f1366ab | 32      | clean make     | +95.3      | 0   | +13.6 (FF) | 0            | 0        | 10,570 um2     |
   |     |         |         | signoff: PASS, |            |     |            |              |          | cells, 54.4%   |
   |     |         |         | every own      |            |     |            |              |          |                |
   |     |         |         | check passes   |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r20 | be96dc0 | 32      | release run on | as r19     | 0   | as r19     | as r19       | 0        | as r19         |
   |     |         |         | the r19 build: |            |     |            |              |          |                |
   |     |         |         | PASS           |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r21 | 57b7985 | 32      | clean make     | +95.3      | 0   | +13.6 (FF) | 0            | 0        | as r19         |
   |     |         |         | signoff: 2.0   |            |     |            |              |          |                |
   |     |         |         | PASS; 2.1      |            |     |            |              |          |                |
   |     |         |         | stopped        |            |     |            |              |          |                |
   |     |         |         | (pose_data[52] |            |     |            |              |          |                |
   |     |         |         | +99 ps)        |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r22 | 5da4d71 | 32      | clean make     | +95.3      | 0   | +13.6 (FF, | 0            | 0        | 23 spares      |
   |     |         |         | signoff: 2.0   | (both)     |     | both)      |              |          | taken, 45 nets |
   |     |         |         | and 2.1 PASS,  |            |     |            |              |          |                |
   |     |         |         | every own      |            |     |            |              |          |                |
   |     |         |         | check passes   |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r23 | a30883b | 32      | release run of | as r22     | 0   | as r22     | as r22       | 0        | as r22         |
   |     |         |         | 2.1 on the r22 |            |     |            |              |          |                |
   |     |         |         | build: PASS    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r24 | 821c5d2 | 32      | placement at   | +47.2      | 0   | -          | -            | -        | 63,781 cells   |
   |     |         |         | 1 GHz, folded  | (ideal     |     |            |              |          | synthesized    |
   |     |         |         | RTL            | clocks)    |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r25 | 7162f18 | 32      | final layout,  | +66.5 flow | 0   | +6.8       | 0 to 2       | 0        | 73,759 to      |
   |     | to      |         | four trials;   | (B), +74.1 |     | (shift FF, | edges        | (router) | 76,818 cells   |
   |     | 449aaab |         | slack and      | sign-off   |     | B)         |              |          | placed         |
   |     |         |         | electrical of  | (B)        |     |            |              |          |                |
   |     |         |         | B              |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r26 | 98130ff | 32      | full sign-off: | +70.6      | 0   | +5.1 (FF,  | 0            | 0        | 11,059 um2     |
   |     |         |         | 25 pass, 5     |            |     | both)      |              |          | cells, 3.44%   |
   |     |         |         | fail           |            |     |            |              |          | hold buffers   |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r27 | 22ccb36 | 32      | stopped in its | -          | -   | -          | -            | -        | -              |
   |     |         |         | layout         |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r28 | a0b0c67 | 32      | final layout,  | +80.3 flow | -   | -          | 0            | 0        | 2.57% hold     |
   |     |         |         | views, hold    |            |     |            |              | (router) | cells          |
   |     |         |         | cells          |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r29 | e38c687 | 32      | clean make     | +86.4      | 0   | +14.3      | 0            | 0        | 10,971 um2     |
   |     |         |         | signoff: PASS, |            |     | (func FF), |              |          | cells, 65,882  |
   |     |         |         | every own      |            |     | +13.0      |              |          | synthesized,   |
   |     |         |         | check passes   |            |     | (shift FF) |              |          | 55.3%          |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r30 | c2d5a38 | 32      | release run of | as r29     | 0   | as r29     | as r29       | 0        | as r29         |
   |     |         |         | 3.0 on the r29 |            |     |            |              |          |                |
   |     |         |         | build: PASS    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r31 | aa726f7 | 32      | power          | -          | -   | -          | -            | -        | 3.0 layout:    |
   |     |         |         | breakdown of   |            |     |            |              |          | 20.96 mW of    |
   |     |         |         | the 3.0 layout |            |     |            |              |          | logic          |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r32 | 8137ec6 | 32      | final layout,  | +30.0 flow | 0   | +17.1      | 0 (and one   | 0        | 53,841 to      |
   |     | to      |         | six trials;    | (F), +63.8 |     | (func FF,  | edge in the  | (router) | 54,250 cells   |
   |     | dfc3995 |         | power of A     | (A)        |     | E)         | seven-thread |          | synthesized;   |
   |     |         |         |                |            |     |            | build of     |          | 112.42 mW (A)  |
   |     |         |         |                |            |     |            | fad3a7b)     |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r33 | 63bd869 | 32      | clean make     | +35.9      | 0   | +16.5      | 0            | 0        | 10,463 um2     |
   |     |         |         | signoff: PASS, |            |     | (func FF), |              |          | cells, 54,230  |
   |     |         |         | every own      |            |     | +8.3       |              |          | synthesized,   |
   |     |         |         | check passes   |            |     | (shift FF) |              |          | 54.1%;         |
   |     |         |         |                |            |     |            |              |          | 112.72 mW      |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r34 | cbc514a | 32      | release run of | as r33     | 0   | as r33     | as r33       | 0        | as r33         |
   |     |         |         | 3.1 on the r33 |            |     |            |              |          |                |
   |     |         |         | build: PASS    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r35 | 3561677 | 32      | clean make     | +34.7      | 0   | +11.4      | 0            | 0        | 10,630 um2     |
   |     |         |         | signoff of 3.2 |            |     | (func FF), |              |          | cells, 55,773  |
   |     |         |         | (P3P repair):  |            |     | +7.5       |              |          | synthesized,   |
   |     |         |         | PASS, every    |            |     | (shift FF) |              |          | 54.5%;         |
   |     |         |         | own check      |            |     |            |              |          | 112.88 mW      |
   |     |         |         | passes         |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r36 | d4e04e0 | 32      | release run of | as r35     | 0   | as r35     | as r35       | 0        | as r35         |
   |     |         |         | 3.2 on the r35 |            |     |            |              |          |                |
   |     |         |         | build: PASS    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r37 | 0050735 | 32      | clean make     | +36.1      | 0   | +15.6      | 0            | 0        | 10,644 um2     |
   |     |         |         | signoff of 3.3 |            |     | (func FF), |              |          | cells, 56,607  |
   |     |         |         | (P3P line      |            |     | +16.4      |              |          | synthesized,   |
   |     |         |         | repair): PASS, |            |     | (shift FF) |              |          | 54.5%;         |
   |     |         |         | every own      |            |     |            |              |          | 112.89 mW      |
   |     |         |         | check passes   |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r38 | c867f5b | 32      | release run of | as r37     | 0   | as r37     | as r37       | 0        | as r37         |
   |     |         |         | 3.3 on the r37 |            |     |            |              |          |                |
   |     |         |         | build: PASS    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r39 | 9da994a | 32      | clean make     | +36.2      | 0   | +16.8      | 23 tracks on | 0        | 10,744 um2     |
   |     |         |         | signoff of 3.4 |            |     | (func and  | 16 gcell     |          | cells, 57,728  |
   |     |         |         | (P3P repair    |            |     | shift FF)  | edges to     |          | synthesized,   |
   |     |         |         | for spread     |            |     |            | detailed     |          | 54.8%;         |
   |     |         |         | depths): PASS; |            |     |            | routing      |          | 112.93 mW      |
   |     |         |         | own overflow   |            |     |            |              |          |                |
   |     |         |         | check fails    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r40 | d026490 | 32      | release run of | as r39     | 0   | as r39     | as r39       | 0        | as r39         |
   |     |         |         | 3.4 on the r39 |            |     |            |              |          |                |
   |     |         |         | build: PASS    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r41 | c0987a2 | 32      | clean make     | +35.9      | 0   | +15.1      | 0            | 0        | 10,778 um2     |
   |     |         |         | signoff of 3.4 |            |     | (func FF), |              |          | cells, 57,728  |
   |     |         |         | with the 10 um |            |     | +6.3       |              |          | synthesized,   |
   |     |         |         | strip: 29      |            |     | (shift FF) |              |          | 54.9%;         |
   |     |         |         | checks pass,   |            |     |            |              |          | 112.96 mW      |
   |     |         |         | faults out of  |            |     |            |              |          |                |
   |     |         |         | disk space,    |            |     |            |              |          |                |
   |     |         |         | then alone     |            |     |            |              |          |                |
   |     |         |         | PASS; every    |            |     |            |              |          |                |
   |     |         |         | own check      |            |     |            |              |          |                |
   |     |         |         | passes         |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+
   | r42 | 664ae05 | 32      | release run of | as r41     | 0   | as r41     | as r41       | 0        | as r41         |
   |     |         |         | 3.4 on the r41 |            |     |            |              |          |                |
   |     |         |         | build: PASS    |            |     |            |              |          |                |
   +-----+---------+---------+----------------+------------+-----+------------+--------------+----------+----------------+

The sign-off figures of release 3.4 (r41) are recorded in ``signoff.csv``
beside this table, written by the sign-off command's ``--record``. Those
of r39 are in the same file at commit d026490, those of release 3.3 (r37)
at commit c867f5b, those of
release 3.2 (r35) at commit d4e04e0, those of
release 3.1 (r33) at commit cbc514a, those of
release 3.0 (r29) at commit c2d5a38, and those of releases 2.0 and 2.1
(r22) at commit a30883b.
