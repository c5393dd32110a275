Run 038: baseline of release 1.0
================================

Nothing was built for this run. We read the build of release 1.0 (commit
d1e0c56, sign-off run 037) as it stands, its routed database and DEF and the
sign-off's power, activity and timing output, so that the power work of the
next release starts from measured figures. On that database we ran the
project's gating and cell-class checks, a new grouping of the repair buffers
(scripts/repair_buffers.tcl), and a timing session of our own in OpenROAD on
the sign-off's database with its ``SS_aged`` parasitics and the project's
constraints. That session gave the sign-off's five worst slacks to 0.1 ps.

==================================  ==========================
Figure                              Release 1.0
==================================  ==========================
workload power at ``TT``            77.9 mW
clock                               7.6 mW
flops                               6.3 mW
other standard cells                4.3 mW
macros, Liberty                     30.7 mW
macros, stated                      29.0 mW
flops behind clock gates            18,468 of 20,693 (89.2%)
clock gates                         1,661
repair buffers                      21,083 (1,586.3 um2)
worst setup at ``SS_aged``          +49.8 ps
==================================  ==========================

Workload power
--------------

The sign-off's report gives, at ``TT`` on the workload::

   "power_mw": 77.88176604046971,
   "clock_power_mw": 7.557952949991176,
   "sequential_power_mw": 6.251457073935235,
   "combinational_power_mw": 4.334234652277263,
   "macro_power_mw": 59.7381213642657,

Its table of instances splits these further. The clock figure is the tree's
buffers (6.698 mW) and the 1,661 clock gates (0.860 mW), and the sequential
one the 20,693 flops. Of the combinational figure, 2.567 mW is drawn by the
repair buffers. The macro figure is the macros' own Liberty power, 30.738 mW
(banks 20.394, staging data 5.229, check bits 5.115), and the stated powers
(8 x 2.5 + 2 x 4 + 2 x 0.5 = 29 mW), which the sign-off adds to each macro
whatever its activity.

Each macro's Liberty power is 2.55 to 2.62 mW, and 2.419 mW of it is clock
energy. The three views charge 1.345 pJ on every clock edge, rising and
falling, whatever ``ce_in`` says, as the TT Liberty of the grade shows
(``rise_power`` and ``fall_power`` of ``clk`` are both 1.345). With the
workload's clock toggling 1.798 x 10^9 times a second that is 2.419 mW per
macro. Over the 2,145 cycles of the workload each bank is enabled in 403 to
420 cycles (19%), 256 of them the initialization. The staging macros are
enabled in 1,200 cycles, with one access in each.

Gating each bank's clock by its access would save 15.6 mW and take the
workload to about 62.2 mW on the same composition. Compiled SRAMs that gate
their own clocks on ``ce`` would save 19.9 mW (58.0 mW), the extra 4.3 mW
coming from the idle stretches of the staging macros. These are estimates on
the sign-off's activity and the typical-only macro views. The plan gives the
derivation under Workload power and Macro clocks.

Gating share and cells by class
-------------------------------

The gating check ran on the release DEF, and the class check on its database
with the synthesis netlist, each writing into our own folder. They repeated
run 036's lines::

   clock gating: 18468 of 20693 flops (89.2%) behind 1661 clock gates, 2225 flops in 247 ungated groups
   check_clock_gating: 0 misses
   cell_classes: 777652 instances in 13 classes, 0 misses

The class table is the one under Routed cells in the plan, line for line.
Below the 1,661 gates the tree has 0 buffer levels at 51 gates, 1 at 1,481,
2 at 94, 3 at 33 and 4 at 2. The three gates in front of the staging write
data and the ``dat_in`` dispatch register are among those with three levels,
and they launch four of the five worst paths below.

Repair buffers
--------------

The 21,083 repair buffers (1,586.3 um2) were traced tree by tree, from the
cell or port that drives them to their end loads. The script's summary::

   group            trees  buffers  area um2  mean load  max span  main cells
   north_inputs        42       68       5.3        2.6     193.1  BUFx2_R 27, INVx3_R 8, INVx2_R 6, BUFx4_R 5
   south_inputs         2        3       0.3        2.5      93.1  BUFx3_R 2, BUFx5_R 1
   scan_enable          0        0       0.0        0.0       0.0
   outputs            435     1096      77.3        1.6     138.4  BUFx2_R 206, HB1xp67_R 186, INVx2_R 172, BUFx3_R 142
   macro_outputs        0        0       0.0        0.0       0.0
   macro_inputs       583     2543     185.0        4.0     159.8  INVx2_R 667, BUFx3_R 341, INVx3_R 295, BUFx2_R 261
   constants            0        0       0.0        0.0       0.0
   fanout            1017     5335     511.8       38.4     187.4  BUFx3_R 1170, BUFx5_R 720, BUFx4f_R 588, INVx2_R 398
   long_nets          899     2497     193.2        5.5     145.4  INVx2_R 479, BUFx3_R 413, INVx3_R 348, BUFx2_R 307
   flop_outputs      5206     5984     394.2        4.5      39.9  BUFx2_R 2115, HB1xp67_R 1689, INVx1_R 902, BUFx3_R 548
   adder_outputs      919     1145      63.4        1.1      13.8  HB1xp67_R 629, INVx1_R 260, HB1xp67_L 169, BUFx2_R 44
   local             2125     2412     155.8        5.4      40.0  INVx1_R 888, BUFx3_R 312, INVx2_R 298, BUFx2_R 275
   total            11228    21083    1586.3

   scan_en tree: repair 0 scan 3206 buffers by class
   repair_buffers: 21083 repair buffers in 11228 trees

The stage layouts show that 16,705 of them come from the repair inside the
first, timing-driven global placement, and 3,599 from the setup repair after
the tree. Slack through each buffer came from our timing session: 8,499 of
them (600 um2) sit on paths with 400 ps of setup slack or more at
``SS_aged``, 4,524 of those on scan flop outputs. The plan describes each
group under Repair buffers. The same grouping came out of the release DEF
read into OpenROAD, tree for tree.

Worst setup paths at SS_aged
----------------------------

The sign-off's ``setup.rpt`` holds five paths of ``mesh_clk``, and the
sign-off's per-endpoint slacks show that they are the five worst endpoints
of the mode, with two startpoints between them. Locations are pin positions
in the die's coordinates (um):

==  ===============================  ==============================================  =====  ============  ============
#   Startpoint                       Endpoint                                        Slack  Start         End
==  ===============================  ==============================================  =====  ============  ============
1   ``dispatch_flit[14]``            ``u_fill_stage.g_pending[7].u_gate.u_icg/ENA``  49.8   125.6, 76.8   207.9, 106.8
2   ``dispatch_flit[14]``            ``u_dat_rx.owed[2]/D``                          50.9   125.6, 76.8   136.4, 125.4
3   ``u_lookup.l1_key[1]``           ``u_lookup.l2_copy_row[36]/D``                  53.9   113.7, 52.5   150.2, 46.6
4   ``u_fwd_stage.write_data[245]``  ``u_fwd_stage.u_check`` ``wd_in[9]``            54.5   199.2, 80.9   220.0, 107.0
5   ``u_fill_stage.write_data[93]``  ``u_fill_stage.u_check`` ``wd_in[2]``           55.9   163.0, 124.6  233.2, 105.7
==  ===============================  ==============================================  =====  ============  ============

Where they lie: the dispatch register sits mid-core above bank 3, west of
the staging pair. Path 1 ends in the staging channel between the forward
data macro and the check macros, and path 2 just below the north band near
the middle of the edge. Path 3 stays in the L1 to L3 band above bank 3 and the
middle gap. Path 4 runs from just below the forward data macro into the
staging channel. Path 5 starts just west of the forward data macro, 70 um
west of the fill check macro that it ends at.

The delay of each, in ps, from our session (the counts of cells in
brackets; the distance adds up the steps from cell to cell):

==  ======  =======  ====  =====  ========  ===========  ===========  ==========  ====  ========
#   Launch  Capture  CRPR  Setup  Clock-Q   Hold buffer  Repair       Logic       Wire  Distance
==  ======  =======  ====  =====  ========  ===========  ===========  ==========  ====  ========
1   335.5   141.7    26.7  66.2   61.7      68.3 (1)     191.0 (8)    459.9 (16)  16.9  187 um
2   335.5   261.1    11.4  22.4   60.5      75.8 (1)     226.8 (9)    569.9 (19)  11.6  141 um
3   340.6   269.4    18.9  37.1   96.3      33.0 (1)     310.1 (9)    490.4 (12)  7.9   47 um
4   324.5   181.5    0.0   50.0   95.7      0            251.4 (6)    480.2 (8)   6.1   63 um
5   339.5   182.7    0.0   50.0   92.5      0            345.5 (8)    364.6 (7)   15.8  133 um
==  ======  =======  ====  =====  ========  ===========  ===========  ==========  ====  ========

Paths 1 and 2 start at the ``dat_in`` dispatch register, which sits under
``u_dispatch_gate``. That gate hangs on a leaf of the top tree (its clock out
at 224.2 ps) and drives 274 flops spread over the block through three levels
of its own, so the register is clocked at 335.5 ps. The fill line gate of
path 1 hangs straight on a top-tree leaf and is clocked at 141.7 ps, and it
wants its enable 66 ps ahead, where a flop wants 22 to 37 ps. That leaves
167 ps of skew against the path after reconvergence. The HB2xp67 hold buffer
(``hold39816``, 68 ps) sits on the register's output ahead of the whole
fanout. It serves the short paths to ``u_fwd_tracker.u_nack_slot.store`` and
``u_fwd_tracker.served_entry``, whose clocks arrive 67 ps after the
register's, and both setup paths pay for it. Path 1 then decodes the entry
index over 16 gates and 187 um, first west to x = 100 um and back east, with
eight repair buffers. Path 2 adds the credit count, two full adders each
followed by an HB1xp67 (72 ps). Both gates have three levels of their own
below them (111 ps on the dispatch side). With those levels built above the
gates where their groups allow, the register would be clocked earlier and
the fill line gate later, and most of the 167 ps would go. The hold buffer
belongs on the branches to the forward tracker's registers, and the entry
decode next to the fill stage.

Path 3 compares the L1 key with the update queue and the write line buffer
and selects the bypass row into ``l2_copy_row``. It is limited by fanout. The
key goes to 24 compare loads through five buffers, an HB1xp67 first (151 ps),
and the hit select drives the 64-bit row mux through BUFx4f, BUFx5 and
BUFx12f (140 ps). An HB1xp67 hold buffer at the D pin (33 ps) covers the
short path from ``u_write_line_buffer.row[292]``. Both ends sit under
two-level gate branches, 71 ps apart. A registered select, duplicated per
part of the row, would move it most.

Paths 4 and 5 end at the check-bit macros, which the SRAM tree clocks early
on purpose (181.5 and 182.7 ps), while the write data registers sit under the
staging write gates, three levels down (324.5 and 339.5 ps). In between, the
SEC-DED encoder is built of full adders, and repair put an HB1xp67 after each
sum, four on each path (192 and 185 ps). Path 5 also crosses from x = 163 um
to the fill check macro through a BUFx4f and a BUFx6f, because the fill
stage's write data register was placed west of the forward macro. They keep
24.5 and 25.9 ps above the 30 ps margin into a macro. An encoder of XOR2
gates, a shallower write gate branch and the fill stage's write data placed
by its macros would move them.

What was not checked
--------------------

No sign-off, layout or power run was made. The power savings are scaled
from the sign-off's activity and rest on the typical-only macro views. The
enable timing of a bank clock gate was estimated from today's ``ce_in``
slack (148 ps at ``SS_aged`` for bank 6, the worst), not timed. Which limit
made each repair buffer is not in any log, so the groups follow the nets and
not the reasons. The hold paths that the buffers on paths 1 to 3 serve were
read at ``SS_aged`` in our session, not at ``FF_aged``, where hold is
repaired.
