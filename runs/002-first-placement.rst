Run 002: first placement of the synthesized netlist
===================================================

This is the first pass of the netlist from synthesis (46,891 cells, 16,246
registers, sha256 111681868ef0) through scan insertion, global placement,
scan stitching, repair and detailed placement. The outline was a trial of
338.04 x 169.02 um, sized from the 16,924 um2 that synthesis reports.

The placed standard cells, with scan flops, taps and the buffers of
repair_design, take 11,640 um2 (11,446 um2 of logic and 195 um2 of taps), so
the synthesis figure overstates the area and the trial outline reached only
35.9%.

=====================  =========
figure                 value
=====================  =========
setup WNS (SS_aged)    -31.4 ps
setup TNS              -31.4 ps
hold WNS (FF)          -7.0 ps
utilization            35.9%
=====================  =========

The plan's outline of 262.008 x 131.220 um would hold (11,640 + 8,854) / 34,381
= 59.6% already at placement, before the clock tree, hold buffers and
routing repair, which is far above 52%. Run 003 re-derives the outline.
