Run 008: detailed route, spacing errors in the power grid
=========================================================

With the macros on their pin tracks, the router reached every pin and
routed the signal nets clean in 19 s. It left 2,645 violations, all on VSS
and all at the crossings of the M8 straps with the M9 straps::

   1367 violation type: Cut Spacing   (V8)
   1278 violation type: Metal Spacing (M8)
        srcs: net:VSS  bbox = (2.3360, 47.0000) - (2.5240, 47.0350) on Layer M8

The M8 straps are meant to lie midway between two rails, 135 nm from the
rail stacks on either side. pdngen puts a strap on an M8 track, and with
the first strap ten rows up its centre fell 40 nm off a track, so every
strap moved 40 nm toward a VSS rail stack, whose M8 landing pad then stood
35 nm from it. The grid step now picks the first row gap whose midline lies
on an M8 track (within 2 nm), at least six rows up. The strap pitch of 40
rows is a whole number of tracks, so every later strap is on a track too.

Two more faults stopped or weakened the run. The fillers were only the RVT
ones, and filler placement stopped at the first SLVT row segment
(``DPL-0050 No fillers found for SLVTN``), so every flavour's fillers are
now given. The trunk rule at twice the width was written as taper on 21,551
um of wire, because the M6 and M7 width tables have no double width, so the
rule now keeps the minimum width and doubles only the spacing.

The macro leaves also came out short. Banks 4 to 7 arrived between 19 ps
after and 3 ps ahead of the mean flop arrival, because their buffers
climbed to nets far away, whose wire ate the gain. The leaf step now keeps
every net it tried and settles each buffer on the one nearest above the
50 ps lead.

=======================  ==========  ============  ==============
figure                   placement   clock tree    global route
=======================  ==========  ============  ==============
setup WNS (SS_aged)      -137.2 ps   59.5 ps       48.2 ps
hold WNS (FF_aged)       -6.4 ps     5.1 ps        8.0 ps
cells (um2)              14,180      16,111        16,280
utilization              47.6%       51.6%         52.0%
=======================  ==========  ============  ==============

The netlist of this run came from newer RTL than run 007's, with 2% more
cells. Global routing left 40 gcell edges one track over the adjusted
capacity, all with free tracks.
