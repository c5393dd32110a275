Runs 021 to 024: frozen RTL, V6 cut pitch and SRAM leaf slew
=============================================================

These runs take the frozen RTL (``TRACKER_DEPTH`` 24) from synthesis to
GDS with ``make gds``. Run 024 is the design in the flow folder and the one
that went to the whole sign-off (run 025).

V6 spacing in the grid
----------------------

Run 013 found about 3,400 markers of ``V6.S.1-2-3`` on the two-cut V6 vias
of the stacks from the M2 rails and the macros' M4 pins up to M9. The grid
generator takes the cut spacing of the technology LEF (34 nm), where the
deck wants 45 nm. Both stack connections now take the 78 nm pitch of the
kit's M7_M6 via rule, which leaves 46 nm between the cuts::

   before  via6_7_320_54_1_2_66_66  ... CUTSPACING 34 34 ... ROWCOL 1 2
   after   via6_7_320_54_1_2_78_78  ... CUTSPACING 46 46 ... ROWCOL 1 2

The pitch applies to every cut layer of the stack, so the pads on M3 to M5
grew from 54 to 96 nm on M3, with no effect on routing (0 violations,
global overflow of 4 to 9 gcell edges). Before the whole sign-off we ran
the kit's deck on two flattened 14 um windows of run 021, one among the
cells and one over the edge of bank 0 and its stacks. Neither showed a V6
marker, and every marker inside them was of a rule that stock blocks also
break.

SRAM leaf slew
--------------

With the new netlist, run 021 left 17 clock pins over the 50 ps slew limit
at ``SS_aged``. The leaf step had put three bank buffers on one leaf net,
and a fourth on the output of another bank's leaf buffer, because the
search for the nearest tree net walked through the leaf buffers too::

   macro_clock_u_lookup_u_table_u_bank0_u_macro34255/A   50.00   74.32  -24.32 (VIOLATED)
   clkbuf_leaf_298_mesh_clk/Y                             50.00   67.81  -17.81 (VIOLATED)

Three changes in the clock tree script followed, one run each. Run 022
skips the leaf buffers in that search and gives each tree net one leaf
buffer at most. Run 023 also gives the driver of every such net the
strongest clock buffer (BUFx16f). Run 024 then places each leaf buffer
midway between that driver and the macro's clock pin, since one buffer
25 um from its driver still read 51.3 ps at its input.

Runs 021 and 022 used the scan step from before the clock gates' test
enable was moved to ``scan_en``. Runs 023 and 024 include that change.

==========================  ========  ========  ========  ========
figure (routed, extracted)  run 021   run 022   run 023   run 024
==========================  ========  ========  ========  ========
setup WNS (SS_aged)         66.0 ps   29.4 ps   40.3 ps   51.3 ps
hold WNS (FF_aged)          10.7 ps   10.4 ps   11.0 ps   10.7 ps
slew, load, fanout misses   17        21        1         0
router violations           0         0         0         0
global route overflow       n/a       4         9         5
cells (um2)                 15,384    15,258    15,149    15,104
utilization, routed         50.1%     49.8%     49.6%     49.5%
utilization, placed         46.3%     46.3%     46.2%     46.2%
==========================  ========  ========  ========  ========

Run 024 reports no miss after the tree, after global routing or on the
extracted wires. The SRAM lead is still short for four banks (22 to 31 ps
behind the mean flop arrival at ``FF_aged``), which hold repair covers.
At 46.2% the placed design stays inside the check's window of 46% to 48%,
so the outline is unchanged. The floorplan check passed with 0 misses, and
the clock layer check found all 2,186 trunk nets on M6 and M7. The overflow
of run 021 was not kept.
