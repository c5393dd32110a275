Run 007: first clock tree and global route, detailed route stopped
==================================================================

Run 006's placement was taken through the clock tree, repair and global
routing. Timing closed at both stages, and utilization reached 51.4% after
global routing, against the 52% target. Detailed routing then stopped at
once, because no pin of the twelve macros could be reached::

   [ERROR DRT-0073] No access point for u_fwd_stage.u_data.u_macro/rd_out[0]
   (fakeram7_64x256). 2252 pins have none ... 2252 pins of blocks lie on no
   track of their layer

The macros stood on the row grid, and their M4 pins fell between the M4
tracks (pitch 48 nm). The macro step now places each one with place_macro,
which moves it up by 12 or 24 nm onto the tracks, and the macro check
tests the tracks in place of the row grid. The banks therefore stand 24 nm
above the south edge, and the floorplan check accepts up to one row.

The tree also left the macro clock pins at 59 to 65 ps of slew at SS_aged,
over the 50 ps limit. Each pin takes 25 fF, which the BUFx8 leaf buffer
could not drive fast enough. The leaf buffer is now a BUFx16f, and the tree
aims at 45 ps, since at 50 ps a few nodes ended at 50.2 ps.

=======================  ==========  ============  ==============
figure                   placement   clock tree    global route
=======================  ==========  ============  ==============
setup WNS (SS_aged)      -96.8 ps    23.1 ps       54.6 ps
hold WNS (FF_aged)       -6.3 ps     5.5 ps        7.1 ps
hold WNS (FF)                        8.7 ps
cells (um2)              13,874      15,822        15,995
utilization              47.0%       51.0%         51.4%
=======================  ==========  ============  ==============

The tree has 2,345 trunk nets, most of them the nets into the 1,634 clock
gates. The macros run 45 to 79 ps ahead of the mean flop arrival at
``FF_aged``. Hold repair added 11,889 buffers, mostly on the mesh inputs,
which missed hold by up to 88 ps before repair: their input delay of 0
counts from the mean clock arrival, and their registers are clocked later
than that and derated late. Global routing left 25 gcell edges over the
adjusted capacity by one track each, all along the bottom rows between the
banks, with free tracks left in each.

Not checked in this run: detailed routing, the trunk layers and sign-off.
