Run 031: scan chains by clock leaf, a tree for the SRAMs, the outline at 52%
===========================================================================

Run 031 is the first layout of the frozen RTL (``TRACKER_DEPTH`` 24) after
the hold analysis of run 024, at commit 8cfe77c: the new outline, the bank
row across the south edge, the SRAMs on a clock tree of their own, the mesh
chains stitched again by clock leaf, and the hold delay cells freed.

Where the hold buffers went
---------------------------

Run 024 had 13,824 hold buffers (1,016 um2, 9,845 of them already after the
clock tree stage). Counting them by the first cell past each string showed
that 11,815 fed only scan inputs. A typical one, from run 024 at ``FF_aged``::

   u_fwd_stage.g_entry[2].entry_data[16]/CLK   arrives 173.7 ps (gate at level 5)
   QN 40.3 ps, hold40126 (BUFx4) 21.6 ps       data at 235.6 ps
   u_fwd_stage.g_entry[6].entry_data[15]/CLK   arrives 212.2 ps (gate at level 5, other branch)
   uncertainty 8.0, reconvergence -8.5, library hold 9.2    slack 14.7 ps

The chains were stitched by location, so neighbours sat under different clock
gates, up to 40 ps apart, with the derates on the clock paths that they do not
share. Within one clock leaf the same link meets hold with no buffer, so the
clock tree stage now stitches the mesh chains again, leaf by leaf (2,808
leaves), keeping 15 chains of equal length. The next group, 1,382 buffers on
the mesh inputs, comes from the channel input registers, which sit behind
clock gates at the end of the tree, up to 45 ps after the mean arrival that
the port budgets count from::

   mesh_rsp_in_flit[20] -> u_rsp_rx.pin_flit[20]   capture clock 217.8 ps, mean 173.2 ps

Those registers must stay near the mean arrival for the sign-off's port
window, so they keep their hold buffers, but the kit's delay cells HB1xp67 to
HB4xp67 are now free for repair: the dont-use pattern ``*xp*`` had barred them
with the small drives, and the list now names the small drives by family.

The SRAMs were hung on the nearest early net of the flop tree, within 30 um,
and banks 0, 3, 6 and 7 ended 22 to 31 ps late (run 024). They now get a
balanced tree of their own, fed from the flop tree's root net.

Results
-------

=======================  ====================  ====================
Figure                   Run 024               Run 031
=======================  ====================  ====================
core                     311.04 x 155.52 um    297.54 x 148.77 um
hold buffers, tree stage 9,845                 1,812 (tried on the run 024 placement)
SRAM lead at FF_aged     -30.6 to 96.2 ps      53.6 to 58.0 ps
placed utilization       46.2%                 50.4%
routed utilization       49.5%                 52.5%
setup at SS_aged (flow)  51.3 ps               31.0 ps
hold at FF_aged (flow)   10.7 ps               11.2 ps
router violations        0                     0
=======================  ====================  ====================

The whole sign-off of run 031 (run 032) was stopped after its structure and
crossings checks failed, because the new stitching had removed buffers that
also drove functional loads. Run 033 repeats the layout with that fixed.
