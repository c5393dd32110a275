Run 011: trunks held by name, hold lost after routing
=====================================================

With every trunk net held to M6 and M7 by name and the estimates taken from
the extraction rules, run 011 routed with no violation, and the clock
layer check found 9 of 2,368 trunks still off their layers. Utilization
came back to 51.3%, but hold missed by 20.7 ps at ``FF_aged`` on the
extracted wires, where global routing had shown 8.5 ps to spare. The
failing paths are scan paths between registers of one unit whose clocks
now differ by 56 ps::

   109.04  clock network delay (propagated)   launch  u_fwd_stage.queue_head[1]
   165.32  clock network delay (propagated)   capture u_fwd_stage.stored_data[10]
           -20.69   slack (VIOLATED)

Extraction moved the clock arrivals, so the estimates cannot cover it. The
detailed route stage now repairs timing on the extracted wires through the
router's own step for it, which routes the new cells and takes back a
round that made timing worse, and then routes once more to report the
violations.

The nine trunk misses were via stacks down to M4 or M5, 1 to 3 um from the
BUFx24 drivers of the clock gate trees, most in the cluster of gated clock
roots around (100, 70). Four trials of the detailed route on run 011's
global route:

=====================================  ==========================
trunk rule at detailed routing         trunks off M6 and M7
=====================================  ==========================
double spacing (as run)                9
double spacing, trunks routed first    9
double spacing, no timing              9
1.5 times the spacing                  9
default rule                           0
=====================================  ==========================

The trunks therefore keep the default rule, held to M6 and M7 by the layer
settings alone. A double width had already been dropped in run 008.

=========================  ==========  ==============  ================
figure                     clock tree  global route    detailed route
=========================  ==========  ==============  ================
setup WNS (SS_aged)        29.2 ps     33.1 ps         108.3 ps
hold WNS (FF_aged)         5.4 ps      8.5 ps          -20.7 ps
cells (um2)                15,796      15,952          15,952
utilization                51.0%       51.3%           51.3%
=========================  ==========  ==============  ================
