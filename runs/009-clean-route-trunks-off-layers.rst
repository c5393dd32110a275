Runs 009 and 010: clean detailed route, trunks off their layers
===============================================================

Run 009 still left the 2,649 spacing errors of run 008. The grid step had
put its first M8 strap on a track, but pdngen takes the offset as the
strap's centre line, not its lower edge, so the strap stood half a strap
width (40 nm) below the midline and 55 nm from the rail stack below it::

   VSS M8 2270 45955 310390 46035 STRIPE
   VSS M8 2336 45880 2524 45920 DRCFILL    (stack of the rail at 45.90 um)

With the offset at the midline, run 010 routed with no violation at all.
Run 009 also read hold 8.2 ps short at ``FF_aged`` on extracted wires,
where global routing had shown 7.1 ps to spare. Run 010 therefore repaired
hold with a 20 ps margin after global routing. That met hold by 0.4 ps on
extracted wires, and cost 1,000 um2 of hold buffers and 2 points of
utilization.

=========================  =============  =============
figure                     run 009        run 010
=========================  =============  =============
router violations          2,649          0
setup WNS (SS_aged, ext)   167.6 ps       165.7 ps
hold WNS (FF_aged, ext)    -8.2 ps        0.4 ps
cells (um2)                16,323         17,340
utilization                52.0%          54.1%
trunks off M6 and M7                      900 of 2,460
=========================  =============  =============

The clock layer check, run on run 010's database, found 900 of the 2,460
trunk nets with wire on M2 to M5 away from their pins. Many were routed on
M4 and M5 alone, such as ``clknet_6_7__f_mesh_clk`` (M5 from 106.04 to
113.96 um), so the router's clock layer range had not held them. A trial
on run 010's global route, with every trunk net also held to M6 and M7 by
name through the router's hook, left 9 misses, each a via stack down to M4
or M5 a few microns from any pin::

   MISS: trunk clknet_0__023433_: M4 patch away from its pins at (102.887 70.128)

The flow now holds the trunk nets by name at global and detailed routing,
and the estimates before routing use the kit's extraction rules, so that a
small hold margin serves again.
