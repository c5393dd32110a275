Run 043: the release 1.2 ECO on the routed release 1.1 database
================================================================

We rebuilt release 1.1's database from a clean ``build/`` (its routed DEF
equals run 042's, SHA-256 ``596fd8fb6e8878bd``), synthesized the patched RTL
(51,809 cells, 20,709 registers, against 51,757 and 20,693), proved the
patched netlist equal to the patched RTL (``make eco-equivalence``:
``Verdict: EQUIVALENT``), and ran the ECO stage in five rounds, each from the
routed release database.

Round 1 took every changed register's cone from the patched netlist. The
comparison found 16 new registers and 9 changed ones, and brought over 418
cells hanging on 394 routed nets, because synthesis had built the patched tag
compare of ``res_predict`` with another structure. On placement estimates the
repair of those long new nets inserted 379 buffers in 298 nets (``Found 255
slew violations``), and three old cells moved because the stage locked only
cells marked ``PLACED``::

   eco: 815 cells added, 0 resized, 3 moved, 1310 nets to route again
   FLOW FAIL: 3 cells of the released layout moved

The review of the change (design review 6.1 to 6.7), which came before this
round, had already named the cone's size. From round 2 on the changed
registers keep their released cones and two rectification modules, 28 cells,
combine them with the new registers, and every old cell is locked whatever
its status. Round 2 then stopped at the congestion limit, since the report
repeated the release's stored markers (``This global route stored no
congestion markers``) and the count took them for the ECO's. Round 3 stopped
when the two-sink limit for a clock leaf found no room on the port data
gate's tree, which has one leaf. Round 4 passed. Round 5, with the final
script, passed too; its summary::

   eco: 164 cells added, 0 resized, 0 moved, 233 nets to route again
   eco: repair added 77 cells
   eco: global route leaves 9 congested places, 0 with a rerouted net; the release left 7
   eco: detailed route leaves 0 violations
   eco: setup_wns_ps 48.8
   eco: hold_wns_ps 8.0
   eco: shift_hold_wns_ps 8.0
   eco: clock_slew_misses 0
   eco: limit_misses 0

The nine congested places that round 5 read are the release's own hot spots
(at the edges of bank 4 and the staging macros), and no rerouted net passes
any of them. We found later that they came from round 4's report: a route
without congestion writes no report, so round 5 read the file that round 4
had left in the stage's folder. The release run (run 045), in an empty
folder, reported no congested place, and the stage now deletes an earlier
report before it routes. Round 4 read three clock
gate pins on ``clknet_leaf_17_mesh_clk`` at 46.3 ps against the stage's 46 ps;
that leaf gained no sink and lost no wire, and the release's closure stage
judges the same pins against the constraints' 50 ps, so round 5 holds only the
rerouted clock nets to 46 ps.

=============================  =========  =========  =========
Figure                         Round 1    Round 4    Round 5
=============================  =========  =========  =========
cells brought over             418        71         71
cells added with repair        815        164        164
cells removed                  66         0          0
old cells moved                3          0          0
nets routed again              1,310      233        233
setup at ``SS_aged`` (ps)      stopped    48.8       48.8
hold at ``FF_aged`` (ps)       stopped    8.2        8.0
router violations              stopped    0          0
=============================  =========  =========  =========

The stage's setup figure is the flow's own extraction with the release's
worst path, in the forward tracker's NACK slot, which the ECO does not touch.
