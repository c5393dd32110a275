Run 012: first routed design, macro clock slew
==============================================

Run 012 is the first run that reached GDS with the whole flow: no router
violation, every one of the 2,368 trunk nets on M6 and M7 by the clock
layer check, and setup and hold met at ``SS_aged`` and ``FF_aged`` on
extracted wires after the repair on routed wires. Utilization is 51.5% on
the routed design. It went to the first whole sign-off run (run 013).

=========================  ==========  ==========  ============  ==============
figure                     placement   clock tree  global route  detailed route
=========================  ==========  ==========  ============  ==============
setup WNS (SS_aged)        -76.4 ps    12.8 ps     58.7 ps       55.5 ps
hold WNS (FF_aged)         -6.4 ps     5.5 ps      8.4 ps        9.9 ps
cells (um2)                14,163      15,804      15,961        16,064
utilization                47.6%       51.0%       51.3%         51.5%
router violations                                                0
trunks off M6 and M7                                             0 of 2,368
=========================  ==========  ==========  ============  ==============

The slew report of the routed design shows what went wrong with the SRAM
clocks. The leaf step had climbed with all eight bank buffers to
``clknet_1_0_0_mesh_clk``, a level-1 net about 100 um from the banks, so
their inputs and that net's own buffers are far over the 50 ps limit::

   macro_clock_u_lookup_u_table_u_bank0_u_macro35099/A   50.00  218.32 -168.32 (VIOLATED)
   macro_clock_u_lookup_u_table_u_bank7_u_macro35106/A   50.00  136.26  -86.26 (VIOLATED)
   clkbuf_2_0_0_mesh_clk/A                               50.00  104.19  -54.19 (VIOLATED)
   clkbuf_0__023586_/A                                   50.00   50.69   -0.69 (VIOLATED)

The slow edges also ate the lead they were meant to give: the banks ran
only 34 to 65 ps ahead of the flops. The leaf step now climbs only to nets
whose driver lies within 30 um of the macro, and the tree aims at 40 ps
instead of 45 ps, for the few nodes that read just over 50 ps on extracted
wires. The same slew report was already there after the tree, so the
clock tree stage must be judged by its slew report too, not only by slack.
