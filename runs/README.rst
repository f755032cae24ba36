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

The sign-off figures of the block (r08, again in r10) and of the ECO (r10,
rows ``prestatyn_ransac-eco``) are recorded in ``signoff.csv`` beside this
table, written by the sign-off command's ``--record``.
