Run 003: outline derived from the first placement
=================================================

The outline is sized so that the routed design lands at 52%. We start from
run 002, with its 11,446 um2 of placed logic, and add 15% for the clock
tree, the SRAM hold buffers (about 5,900 BUFx2, 344 um2) and timing repair
after routing. Taps scale with the core and come to about 146 um2:

   routed cells = 11,446 x 1.15 + 146 = 13,309 um2

   core = (8,854 + 13,309) / 0.52 = 42,621 um2

At 2:1 that is 146.0 x 292.0 um. Rounded up to an even number of rows and
to whole sites it becomes 542 rows by 5,420 sites, a core of 292.68 x
146.34 um (42,831 um2). The die adds a margin of 1.08 um on each side. The
north edge then has 0.225 um per pin.

This run still had partial blockages (70%) over the bank channels and the
staging channel.

=====================  ==========
figure                 value
=====================  ==========
setup WNS (SS_aged)    -42.4 ps
setup TNS              -129.5 ps
hold WNS (FF)          -6.6 ps
utilization            47.7%
=====================  ==========

The outline must be derived again at RTL freeze with the final netlist. The
15% growth is an estimate until a routed run measures it.
