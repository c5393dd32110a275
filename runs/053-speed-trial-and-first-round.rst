Run 053: release 1.4 timed at 1.0 GHz, and the first layout at the grade
=======================================================================

Trial
-----

We rebuilt release 1.4 from commit 24f146c (``make gds``, 8 layout threads).
Its routed DEF equals run 051's (SHA-256 ``0d95c3a9c0d689d1``). With the
constraints of commit 91c6b5c, which take the speed grade from ``CFA_GRADE``,
we ran ``signoff run signoff/inveruno_cfa_1ghz.toml --only timing`` on it::

   FAIL  slack        69 of 70 items passed, 674 s
         fail setup/func/SS_aged: -0.053221 ns (at least 0),
         u_req_tracker.u_pred_pick.above[4]$_SDFFE_PP0P_/QN to
         u_req_tracker.u_pred_slot.store[1][29]$_DFFE_PP_/D; 911 of 45025
         endpoints miss, by 24 ns in all
   PASS  electrical, parasitics, corners, exceptions, constrained, clocks, sdc

``SS`` met with +9.0 ps, and hold was release 1.4's (+9.7 ps at ``FF`` and
``FF_aged``). ``make speed-trial`` on the sign-off's ``SS_aged`` parasitics,
with the SRAM margins, gave the class table that opens the plan's section
Speed grade::

   speed trial: grade 1ghz, corner SS_aged, SRAM margins 125.0 ps out of a macro and 30.0 ps into one
   speed trial: 966 failing endpoints, 966 within 0.0 ps of their margin
   class                       window failing  worst_ps  stages  logic   cell_ps   wire_ps
   SRAM write                      66     66     -78.6      13      7     705.4       3.7
   round-robin picks              351    351     -56.6      24     18     872.2       4.7
   request tracker state          166    166     -51.9      21     15     849.0       7.0
   lookup pipeline                 89     89     -50.3      21     12     856.6       9.1
   other clock gate enables       150    150     -50.0      21     11     728.9      17.5
   channel transmit registers     107    107     -44.9      24     13     823.7      20.3

The worst path of each large class is a mapping that synthesis chose while
the path met at 1,111 ps: the picks' prefix as a chain of 18 AND and OR
gates, and the check-bit encoder through three full-adder sums. No class is
limited by wire (91 to 99% of each worst path's delay is in cells).

Round 1
-------

The fix that the plan gives every class is synthesis and layout at the
grade. We ran the flow of commit 91c6b5c, which takes the 1.0 GHz grade,
from synthesis to the ECO stage with no RTL change. Synthesis reported the
1,000 ps clock met by its estimate with 52,102 cells (SLVT 3.2%, against
52,355 and 2.5% at 1,111 ps). Global route had no congested place, and
repair took setup at ``SS_aged`` from -146.2 ps to +44.7 ps on routed
estimates. Detailed routing left no violation, and the ECO stage changed 88
cells. The flow's summary::

   setup_wns_ps 42.2
   hold_wns_ps 11.8
   eco_cells 88
   drc 0
   cell_area_um2 13898.4

Both configurations' timing on the routed design (``--only timing``, -j 4
each, side by side) passed every slack item, 70 of 70. Worst slack in ps from
the sign-off's reports, functional mode:

=======  ==============  =============  ==============  =============
corner   1.0 GHz setup   1.0 GHz hold   900 MHz setup   900 MHz hold
=======  ==============  =============  ==============  =============
SS       +104.5          +28.9          +184.1          +28.9
SS_aged  +50.5           +26.0          +160.3          +26.0
FF       +303.4          +11.2          +364.4          +11.2
FF_aged  +291.8          +11.2          +352.8          +11.2
TT       +241.0          +16.4          +302.0          +16.4
=======  ==============  =============  ==============  =============

With the SRAM margins the trial finds no endpoint short at ``SS_aged``, the
nearest being a check-bit write with 20.5 ps over its 30 ps margin (plan,
section Speed grade, Result). The cells by class, taps apart, came to
13,724.5 um2 against release 1.4's 13,731.0: the repair at 1.0 GHz sized
and swapped cells where release 1.4 had sized for area, and the total did
not grow.

=====================  ============  ============
Class                  1.4 (um2)     round 1 (um2)
=====================  ============  ============
synthesized logic      3,648.4       3,606.7
resized logic          206.8         234.0
scan flops             7,629.5       7,635.3
scan-only buffers      350.0         367.1
tie cells              8.4           8.4
clock tree             596.4         626.8
hold buffers           173.6         144.5
port buffers           71.5          70.5
repair buffers         1,046.4       1,031.2
total                  13,731.0      13,724.5
=====================  ============  ============

What followed: no RTL change was needed for timing, so the release keeps
release 1.4's RTL, and the round's database went on to review and sign-off.
What was not run here: the rest of the sign-off (bench, mutants, power, IR,
DRC, LVS); the release's sign-off runs cover them. The routed DEF of this
round has SHA-256 ``b16b3cccb784f760``.
