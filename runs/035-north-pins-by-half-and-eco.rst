Run 035: north pins by half, and the first ECO
==============================================

The pin-order check, written for the hand-off, failed on run 033::

   MISS: mesh_rsp_out_flit[63] lies in the east half
   MISS: mesh_rsp_out_credit lies in the east half
   MISS: mesh_agent_id[0] lies in the east half
   ... (7 pins in all, up to 1.43 um east of the middle)

The pins stage spread all 1,303 north pins evenly over the width. At the new
outline the 658 ``req``, ``snp``, ``rsp`` and agent ID pins, at 0.228 um, ran
past the middle, where the interface specification starts the ``dat`` half.
The stage now places the west group over the west half (0.226 um apart) and
``dat`` over the east half (0.231 um apart). Both stay above the 0.2 um pin
pitch.

With the pins moved, placement and the tree came out a little different, and
one clock pin missed its slew limit on the extracted wires after routing::

   eco: before setup 43.9 ps at SS_aged, hold 28.4 ps at SS_aged and 10.9 ps at FF_aged, 1 limit misses
   clkbuf_3_1__f__021792_/A               50.00   50.59   -0.59 (VIOLATED)

The net is a gated branch with two BUFx12f loads 80 to 100 um from their
BUFx12f driver. Repair leaves clock nets alone, and the first ECO round
inserted 38 hold buffers below its margin and left the miss. The ECO stage now
gives the driver of such a net the next buffer up the tree's list::

   eco: clkbuf_2_0_0__021792_ takes BUFx16f_ASAP7_75t_L for the slew at clkbuf_3_1__f__021792_/A
   eco: 39 cells added or changed, 78 nets routed again
   eco: after  setup 43.9 ps at SS_aged, hold 28.4 ps at SS_aged and 10.9 ps at FF_aged, 0 limit misses

=========================  ===========  ===========
Figure                     Run 033      Run 035
=========================  ===========  ===========
setup at SS_aged (flow)    55.6 ps      43.9 ps
hold at FF_aged (flow)     9.9 ps       10.9 ps
limit misses after ECO     0            0
ECO cells                  0            39
router violations          0            0
global route overflow      7            5
routed utilization         52.5%        52.7%
hold buffers               4,787        4,816
SRAM lead at FF_aged       53.6-58.0    51.8-54.4
pin-order check            7 misses     pass
=========================  ===========  ===========

Setup lost 11.7 ps, on the paths into the check-bit macros, which keep 43.9
ps against the 25 ps that the typical-only views call for. The flow was run
twice, in two build folders, and gave the same DEF and the same hand-off views
byte for byte. The committed views, pin table and pictures come from this run.
