Run 014: SRAM leaves within reach, no limit broken
==================================================

Run 014 repeats run 012 with the SRAM leaf buffers held to tree nets whose
driver lies within 30 um, and the tree aimed at 40 ps. The slew, load and
fanout reports are empty after the tree, after global routing and on the
extracted wires, the router left no violation, and all 2,375 trunk nets lie
on M6 and M7.

=========================  ==========  ============  ==============
figure                     clock tree  global route  detailed route
=========================  ==========  ============  ==============
setup WNS (SS_aged)        36.5 ps     45.5 ps       52.6 ps
hold WNS (FF_aged)         6.0 ps      8.0 ps        7.8 ps
slew, load, fanout misses  0           0             0
cells (um2)                15,832      15,993        16,102
utilization                51.0%       51.4%         51.6%
=========================  ==========  ============  ==============

The price is the SRAM lead. Within 30 um the tree offers the staging
macros nets 51 to 78 ps ahead of the mean flop arrival, but the banks sit
among leaves that are themselves late, and they now arrive between 19 ps
ahead and 54 ps behind the mean::

   u_lookup.u_table.u_bank4.u_macro   233.6 ps, -37.4 ps ahead of the flops
   u_lookup.u_table.u_bank5.u_macro   250.4 ps, -54.2 ps ahead of the flops

Hold repair made up the difference, and the routed area is within 0.1
point of run 012's, so the bank lead is left for later. Getting it would
need a branch of its own from an early level of the tree along the bank
row, built and balanced as part of the tree. This run was made in a
scratch folder while run 013 signed off run 012. The flow's own folder
was then rebuilt by make at be45164 with the same settings, and gave the
same figures to the last digit, with 0 misses from the clock layer check
and the floorplan check. That database is the one in ``runs/routed.png``.
