Run 005: outline sized for 52% on the routed design
===================================================

The netlist with scan flops now has 53,601 cells (21,178 registers), and
its placement in the old outline of 292.68 x 146.34 um already came to
53.0%, before the clock tree and hold repair. The outline is therefore
derived again from that placement, with the growth measured by a trial
clock tree on the same database.

Placement first buffers the design for slew, load and fanout, so the placed
standard cells (13,865 um2, of which 155 um2 are taps) are well above the
synthesis figure. The trial tree with hold repair at ``FF_aged`` took them
to 15,822 um2, 14.1% more. Most of that is 11,773 hold buffers, and most of
those sit on the mesh inputs, whose registers are clocked up to 50 ps after
the mean arrival that the input budgets count from. Repair after global
routing usually adds a few percent more, so we allow 17% in all:

   routed cells = 13,710 x 1.17 + taps = 16,041 + 0.0036 x core

   core = (8,854 + 16,041) / (0.52 - 0.0036) = 48,211 um2

At 2:1 this is 155.3 x 310.5 um. Rounded to an even number of rows and to
whole sites it becomes 576 rows by 5,760 sites, a core of 311.04 x 155.52 um
(48,373 um2). The north edge then has 0.239 um per pin.

Growth adds about 0.17 x 13,710 / 48,373 = 4.8 points to the placed
utilization. The placed design is therefore held to 46% to 48%, which
leads to 51% to 53% routed, and the floorplan check now tests that window
in place of the routed target.

=========================  ===================  ===================
figure                     old outline          new outline
=========================  ===================  ===================
core (um)                  292.68 x 146.34      311.04 x 155.52
placed cells (um2)         13,865               13,874
utilization at placement   53.0%                47.0%
setup WNS (SS_aged)        -100.1 ps            -96.8 ps
hold WNS (FF, ideal)       -6.4 ps              -6.3 ps
=========================  ===================  ===================

The worst setup paths at placement run from ``mesh_rst_n`` through the
reset synchronizer's asynchronous set and the reset tree to the gated
``out_valid`` and ``in_credit`` outputs, which get 1,111 - 500 = 611 ps::

   mesh_snp_out_valid (output)     611.00  707.78  -96.78 (VIOLATED)
   mesh_snp_in_credit (output)     611.00  705.45  -94.45 (VIOLATED)
   mesh_req_in_credit (output)     611.00  682.76  -71.76 (VIOLATED)

Repair after the trial tree closed them by sizing (+39 ps). The growth
figure is an estimate until a routed run measures it, and the hold buffer
count follows the skew of the mesh input registers.
