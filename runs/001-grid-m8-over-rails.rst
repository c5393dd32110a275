Run 001: M8 straps over the rails
=================================

The first power grid put 0.32 um M8 straps every 10.8 um (VDD and VSS
alternating at 5.4 um), offset 2.7 um from the core edge, on top of the M1
and M2 rails and the M9 straps. The grid stage stopped::

   [WARNING PDN-0178] Remaining channel (1.0800, 46.4310) - (293.7600, 47.5290) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails. A strap 0.32 um wide covers the rails below
it along their whole length, so the stacks from those rails up to M9 have
nowhere to land, and 81 bands of rails were left floating.

The straps are now 0.08 um wide and lie midway between two rails, which
leaves room for the rail stacks on either side. The grid stage then passes
its own check (every supply pin connected, both grids whole under
check_power_grid).

=================  ================  ==================
grid               M8 straps         result
=================  ================  ==================
before             0.32 um on rails  PDN-0179, no grid
after              0.08 um between   grid whole
=================  ================  ==================

Not checked yet: DRC of the via stacks (cut spacing of the stacked V6 and V8
arrays) and static IR drop, which need the routed design.
