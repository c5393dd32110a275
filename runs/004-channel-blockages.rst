Run 004: no blockages over the macro channels
=============================================

Run 003 placed partial blockages (70% density) over the channels between the
banks of each pair and between the staging macros, to keep room for hold
buffers. The placed design shows the bank channels empty, not crammed, and
the logic around the banks settles north of them. A global placement
without the blockages left the channels just as empty, and its slack was
better (98.8 ps against 32.0 ps after global placement).

The blockages are therefore dropped. The halos still keep cells 1.08 um
from every macro, and the channels stay free for the hold buffers.

=====================  ==========  ==========
figure                 run 003     run 004
=====================  ==========  ==========
setup WNS (SS_aged)    -42.4 ps    12.9 ps
setup TNS              -129.5 ps   0.0 ps
hold WNS (FF)          -6.6 ps     -7.6 ps
utilization            47.7%       47.6%
=====================  ==========  ==========

The worst setup endpoints at SS_aged after detailed placement::

   u_fwd_tracker.fwd_used[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1051.47 1038.52   12.95 (MET)
   u_fwd_tracker.fwd_used[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1041.11  992.01   49.11 (MET)
   u_req_tracker.tracker_free[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1051.25 965.22   86.03 (MET)
   clockgate$_813/ENA (ICGx1_ASAP7_75t_L)                     1030.13  943.62   86.51 (MET)

The forward tracker's entry count is the closest path. Hold is timed with
ideal clocks here, so the -7.6 ps at FF is left to repair after the clock
tree. Not run yet: clock tree, routing, and the check of channel room for
hold buffers, which needs hold repair.
