Run 033: buffers of the old links kept where they drive logic
============================================================

Run 032, the whole sign-off of run 031, failed two checks early::

   FAIL  structure    5 of 7 items passed
         fail undriven: 15 undriven nets and pins not listed under [[allow]] what = "undriven":
              _057763_.B2, _057884_.A2, _057884_.B2, _062594_.B2, _068087_.B2 and 10 more
         fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers":
              scan_out[13], scan_out[3]
   FAIL  crossings    3 of 5 items passed
         fail synchroniser/u_reg_port.port_req*: ... stage 1 of 2 (u_reg_port.u_reset_sync.sync_q1)
              must feed one flip-flop of its own clock and nothing else, and feeds nothing

The new stitching removed every buffer on an old scan link. Where repair had
split a flop's output net for slew, one buffer fed both the old link and
functional pins (``_057763_.B2`` and the second stage of the reset state
synchronizer), and those pins lost their driver. The old chain ends of chains
3 and 13 kept their nets, still named ``scan_out[3]`` and ``scan_out[13]`` and
driven by a buffer, beside the ports' new nets. The run was stopped there.

The clock tree stage now removes only the buffers that drive nothing once the
old links are cut, last of a string first, and takes the old port nets with
them (commit 37883b0). It kept 15 buffers for their functional loads and
removed 283. The ECO stage (commit 21a5e0f) follows detailed routing.

Results, flow figures on extracted wires at ``SS_aged`` and ``FF_aged``:

=========================  ===========  ===========
Figure                     Run 031      Run 033
=========================  ===========  ===========
setup                      31.0 ps      55.6 ps
hold at SS_aged            27.9 ps      24.8 ps
hold at FF_aged            11.2 ps      9.9 ps
global route overflow      12           7
router violations          0            0
cells and taps             14,407.6 um2 14,377.1 um2
routed utilization         52.5%        52.5%
hold buffers               not counted  4,787 (300 um2)
ECO cells                  no stage     0
=========================  ===========  ===========

The ECO stage found no setup, hold or limit miss on the extracted wires and
took the routed database over unchanged. The same flow run in a second build
folder gave a DEF identical to the byte.

The project's own checks on run 033: routed utilization 52.55% (target 52%
within one point), clock gating 89.2% of flops behind 1,661 gates with 247
listed ungated groups, SLVT 0.77% of 84,631 cells, cell classes with every
instance in a class. Hold buffers by group are in the plan's Hold repair
table: 2,449 on scan links (11,815 in run 024), 822 on mesh inputs (1,382),
1 on SRAM inputs (87), 183 on outputs (1) and 1,332 on other register inputs
(539).
