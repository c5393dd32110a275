Run 050: area recovery, layout rounds on the new outline
========================================================

Release 1.3 routed 14,681 um2 of cells, and release 1.4 aims at 13,800 um2
on an outline derived for that figure (plan, section Area recovery). The
rounds below ran on the working tree from the new outline, 5,488 sites by
549 rows, each judged at global route and, for the ones that went on, after
the closure stage. Cells are the flow's own figure with taps (174 um2 on the
new core) and setup is the flow's at ``SS_aged``, without the sign-off's SRAM
margins. Every round starts from the one named in its change. The run
table has each round as 050.01 to 050.24, with the last stage it reached and
the same cell figure.

=====  ====================================  ============  ======  ========  ============================================
Round  Change                                Cells (um2)   Setup   Over      Outcome
                                             global route  (ps)    capacity
=====  ====================================  ============  ======  ========  ============================================
1      release 1.3's flow, scan flops free   14,844.1      +81.1   1         repair sized 6,621 flops up after the tree,
       to change size                                                        970 of them to ``SDFHx4``, and saved nothing
2      1, placer keeps no repair             14,627.8      +79.3   6         placed cells 692 um2 fewer; the first try
                                                                             stopped on the SRAM lead window (75.8 to
                                                                             85.7 ps)
3      1, placer spends slack for area       stopped                         lead 49.4 ps: four root delays gained
                                                                             nothing while the macro trees hung below the
                                                                             root
4      2, repair spends slack, margins 40    14,830.7      +56.3   6         worse than 2 on both counts
       and 40
5      4, lower price of area (0.5)          14,727.6      +50.9   1         worse than 2
6      2, both at margins 20 and 10          14,763.5      +22.6   0         worse than 2
7      6, scan flops ``SDFHx2`` at most      14,716.2      +33.3   2         worse than 2
8      2, few-cell repair after tree and     14,331.0      +9.6    3         297 um2 less; the repair after the tree made
       route                                                                 no change at all
9      8, ``scan_en`` tree by location       14,236.0      +17.0   4         95 um2 less
10     9, one repair at 45 ps                14,466.3      +140.8  4         13,751 cells resized, 230 um2 more
11     9, margins 10, 25 and 45 in steps     14,238.4      +51.8   4         506 cells resized; +40.9 ps after routing
12     11, sink clusters 32 within 26 um     14,193.9      +51.5   1         504 leaf buffers fewer
13     12, ``scan_en`` leaves ``BUFx6f`` of  placement                       no gain, slews of 98 ps before repair;
       24                                                                    dropped
14     12, ``BUFx4`` root cell               13,898.0      +44.4   2         296 um2 less; routed 13,928.0 at +46.0 ps
15     14, scan flops sized at placement     13,801.5      +51.1   5         1,329 flops swapped; a gate copy's clock pin
                                                                             read 55.2 ps routed
16     15, registered head bank (commit      13,807.3      +42.3   1
       a8587a5)
17     15, M4 keeps back 0.1                 13,800.2      +51.0   3
18     16, bands under the staging macros,   13,884.2      +37.4   1
       SRAM trees on ``BUFx12f`` (review
       8.1)
19     18, M4 keeps back 0.1                 13,884.7      +43.8   0
20     19, far clock gates moved to a near   13,883.3      +47.4   2         9 gates moved; routed 13,933.2 at +44.4 ps,
       leaf                                                                  no slew miss
21     20, M3 keeps back 0.3                 13,886.3      +44.5   1
22     20, M5 keeps back 0.15                13,883.8      +47.4   0         routed 13,933.7 at +45.0 ps, a level-2 clock
                                                                             net at 50.2 ps
23     22, a repeater every 80 um of tree    13,874.7      +40.2   0         routed 13,904.8 at +44.8 ps, hold +9.8 ps,
       wire                                                                  no slew miss, no router violation
24     23, ``scan_en`` tree nets named       13,874.7      +40.2   0         the same layout, routed 13,904.8 at +44.8
       apart from their buffers                                              ps; the SPEF reads back and the netlist
                                                                             simulates without warnings
=====  ====================================  ============  ======  ========  ============================================

Round 24 is the layout of release 1.4 (commit 7453200). In round 23 the
hand-off check found 24,180 drivers without parasitics in the SPEF read-back,
and the scan shift check failed on the simulator's warnings: the ``scan_en``
tree named each net like the buffer that drives it. With the nets renamed
the layout is the same. Its routed cells,
taps apart, are 13,731.0 um2 by ``make cell-classes``, 950 um2 under release
1.3, and the utilization is 51.81%.

What the rounds decided
-----------------------

The placer's repair. Timing-driven global placement buffers and sizes twice
and keeps it. Rounds 1 and 2 differ only in that, and the placed cells fell
from 13,691.6 to 12,999.3 um2 (setup at placement from +13.3 to -121.7 ps).
The rest of the flow took 476 um2 of it back with release 1.3's repair.

Setup repair. Given a miss far from its margin, the repair sizes every cell
together, for slack and for area, and round 2 sized 19,307 cells up after the
tree to reach +72.8 ps where +31 ps was asked. Letting it spend slack on area
(rounds 3 to 7) made area and slack worse. Repair of a few cells on failing
paths changed nothing after the tree, where the worst ends were the bank gate
enables, but at global route 215 resized cells took -124.4 ps to +16.3 ps. A
second and third pass at 25 and 45 ps resized 104 and 187 more for 2.5 um2.
One pass at 45 ps (round 10) fell back to sizing everything.

The tree below the clock gates. Round 12's tree had 2,197 gates with a single
buffer below them, every one a ``BUFx12f``, the root cell that the settings
gave for the main tree. 2,038 of those drive eight flops or fewer. With
``BUFx4`` as the root cell the clock tree class fell from 906.2 to about 600
um2, and the builder still sized up the buffers of the main tree. The SRAM
trees then started with a ``BUFx4`` too, their insertion grew by 27 to 34 ps,
and both hung on the clock pin's own net (design review 8.1), so they keep
``BUFx12f``.

Places over capacity. The narrower core put one to six places one track over
capacity under the forward staging macro: horizontal ones on the M9 strap
columns 4 to 8 um below its lower edge (x = 172 to 188 um), and vertical ones
at its lower corner by the channel (x = 202.9 um, y = 81.5 um), where the
wires of its pins turn down. A band 10 um deep under each staging macro, half
full for the global placer, M4 keeping back 0.1 and M5 0.15 cleared both
before and after repair. M3 at 0.3 moved the corner's place only.

Clock slew. Two routed rounds each left a clock pin over the limit. In round
15 a gate copy at (141.5, 18.6) um hung on a leaf buffer 95 um away and read
55.2 ps: the tree builder had put twelve gates on leaves more than 40 um
away.
The clock-tree stage now moves such a gate to the nearest buffer that drives
gates. In round 22 a first-level net of 105 um read 50.2 ps at its far buffer,
though the final stage had given its driver the largest cell, so the tree now
gets a repeater every 80 um.

Release 1.3's worst path
------------------------

Release 1.3's worst setup path ran from the update queue's head pointer to
bank 0's clock gate enable, 35.5 ps. The bank gates sit at the root of the
SRAM tree, and in run 048 their clock arrived 207 ps before the launching
flop's, so the enable had that much less time than a flop's input. Commit
a8587a5 keeps the head's bank and one-hot select in registers. On round 24's
extracted wires at ``SS_aged`` the eight bank gate enables have 166.2 ps or
more (bank 0: 185.4 ps). The worst path is now in the request tracker, from
the ``HOME_REQ`` pick's mask to a home slot entry::

   u_req_tracker.u_home_slot.store[0][13]/D    required 1400.81  arrival 1355.96  slack 44.85
   u_req_tracker.u_home_slot.store[1][13]/D                                        45.38
   u_req_tracker.pending_read[22]/D                                                46.83
   u_fill_stage.u_check.u_macro/wd_in[15]                                          48.01

Why release 1.3's rounds moved setup by up to 50 ps. We went back through the
logs of those nine rounds (run 048's record) and the worst endpoint at each
stage. Rounds 1 to 4 shared one placement and one tree, with identical clock
lines and the same first row of the repair after the tree, yet ended at
+41.4, +70.8, +55.5 and +28.6 ps. Their changes were buffers near the south
pin row, far from any of the paths that moved. The spread came from the
repairs: the one at global route resized 1,600 to 3,700 cells, up, down and
in threshold voltage, for slack and area together, and stopped at its 10 ps
margin, which it reached from +44.0 ps downwards in round 4 (to +24.1 ps) and
from +42.8 ps in round 8 (to +15.5 ps). The worst endpoint changed family in
every round: the staging check macros' write data, the request tracker's
slots, the ``dropped_updates`` counter, ``dat`` output flits, the ``req_in``
credit, a gate copy's enable and a bank gate's enable. Dozens of paths lay
within 20 ps of each other, and the margin and where the sizing stopped
decided which came out worst. The bank gate enables moved most on their own,
because their lead follows the SRAM tree, whose insertion (83.4 to 94.5 ps)
and feed point moved by 10 to 16 ps between rounds. Release 1.4's repairs
change a few hundred cells in steps up to 45 ps, and the bank gate enables
no longer come near the worst, so the end figure follows the last margin:
+40.9 ps in round 11, +46.0, +45.0 and +44.8 ps in rounds 14, 22 and 23.

Against release 1.3
-------------------

The flow's own figures at the end of the closure stage:

===========================  ===============  ===============
Figure                       Run 048          Round 24
===========================  ===============  ===============
cells, taps apart            14,681.0 um2     13,731.0 um2
die                          46,213 um2       44,893 um2
utilization, routed          52.42%           51.81%
setup, ``SS_aged``           +35.5 ps         +44.8 ps
hold, ``FF_aged``            +8.6 ps          +9.8 ps
global route, over capacity  0                0
router violations            0                0
clock buffers and gates      4,443, 932.6     4,220, 596.4
repair buffers               21,164           11,419
placed instances             85,902           75,252
===========================  ===============  ===============

Not checked in these rounds: IR drop, power, DRC and LVS, which only the
sign-off runs (051 and 052) measure, and the placed design of rounds 3 to 13
against the floorplan check.
