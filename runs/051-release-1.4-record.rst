Run 051: release 1.4 from a clean checkout, with the record
===========================================================

We cloned the repository into an empty folder, linked its ``build/`` to an
empty scratch folder, and ran ``make signoff SIGNOFF_RUN_FLAGS=--record
SIGNOFF_RUN_JOBS=12`` with 8 layout threads. The run rebuilt the grade
libraries, synthesis, the layout to GDS and the hand-off views, ran the whole
sign-off and then the project's own checks.

Two tries failed first
----------------------

The first try, from commit 948e35a, was stopped after its own checks had been
run on the working tree's copy of the same layout: the hand-off check found
24,180 drivers without parasitics in the SPEF read-back, and the scan shift
check failed on the simulator's warnings, because the ``scan_en`` tree named
each net like the buffer that drives it (run 050, round 24).

The second try, from commit 780ed37, built the same routed DEF as the working
tree (SHA-256 ``0d95c3a9c0d689d1``), but every bench run stopped at its first
edge in the sign-off's simulator::

   FAIL  bench        0 of 12 items passed, 204 s
   [1000] %Error: cfa_write_line_buffer.sv:146: Assertion failed in
   inveruno_cfa_tb.dut.u_lookup.u_write_line_buffer.head_select_registered

The sign-off's simulator starts every register at zero, so before the first
reset the new head select register (0) and the decode of the head pointer
(entry 0) differed. The four-state simulator of ``make bench`` had left that
comparison unknown, and we had not run the sign-off's bench on the RTL change
before the layout. Commit 7add7d8 checks the select, like the bank, only
while the head entry waits for its bank write. Synthesis gives the same
netlist byte for byte, so the layout did not change. That try then ended
when the disk filled with the scratch folders of the layout rounds.

The record
----------

The third try, from a clean clone of 7add7d8, took 100 minutes. The verdict::

   SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``, which commit 24f146c, the commit of release 1.4, adds.
Some lines of the report::

   PASS  coverage     3 of 3 items passed, 225 s     (957 of 957 lines, 472 of 472 branches)
   PASS  bench        16 of 16 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 2098 s    (30 of 30, control 20 of 20)
   PASS  drc          3 of 3 items passed, 2101 s    (96 of 480 windows)
   PASS  electrical   21 of 21 items passed, 2180 s
   PASS  slack        70 of 70 items passed, 2194 s
   PASS  ir           2 of 2 items passed, 3040 s    (VDD 1.6611 %, VSS 1.4586 %)
   PASS  goals        10 of 10 items passed, 0 s
         cell_area_um2 13731 (at most 13800), die_area_um2 44893 (at most 44900),
         setup_slack_ns 0.057779 (at least 0.039), power_mw 61.768 (at most 70)
   figures: synth_cells=52343 die_area_um2=44893 core_area_um2=43928 cell_area_um2=13731
   wire_length_um=6.4716e+05 power_mw=61.768 setup_slack_ns=0.057779 hold_slack_ns=0.009683

Every own check passed, and ``make signoff`` ended with exit 0::

   check_floorplan: 0 misses
   check_clock_layers: 3106 nets checked, 0 misses
   XCHECK PASS (RTL, and the routed netlist with scan_out, its self-test failing on all three bad inputs)
   SCAN PASS 16 chains, 8329 shifts
   VT SHARE PASS: SLVT 1.70% of 75252 cells, limit 25.00%
   utilization 51.81% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19874 of 20881 flops (95.2%) behind 2270 clock gates, 1007 flops in 192 ungated groups
   cell_classes: 773618 instances in 14 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   handoff views: pass
   handoff netlist: pass

Timing
------

Worst slack in ps per corner and mode (``make timing-table``), with the SRAM
margins at ``SS_aged``:

=======  ==========  =========  ===========  ==========
corner   func setup  func hold  shift setup  shift hold
=======  ==========  =========  ===========  ==========
SS       120.0       26.8       335.1        26.8
SS_aged  57.8        26.8       290.9        26.8
FF       327.0       9.7        726.1        9.7
FF_aged  313.7       9.7        704.8        9.7
TT       261.2       16.3       588.2        16.3
=======  ==========  =========  ===========  ==========

The worst setup path at ``SS_aged`` runs from the ``PRED_REQ`` pick's mask to
a ``PRED_REQ`` slot entry, and the worst hold path at ``FF`` and ``FF_aged``
from one forward ``NACK`` waiting bit to the next. ``make pick-paths`` on the
flow's extracted wires, without the SRAM margins, puts the round-robin picks
at the top now that the bank clock gate enables have 166 ps or more::

   pick             path          slack_ps  far end
   forward NACK     from mask         52.4  u_fwd_tracker.u_nack_slot.store[0][6]
   forward reader   from waiting      48.7  u_fwd_tracker.reader_entry[3]
   HOME_REQ         from mask         44.8  u_req_tracker.u_home_slot.store[0][13]
   PRED_REQ         from mask         47.7  u_req_tracker.u_pred_slot.store[1][29]
   fill reader      from waiting      55.9  u_req_tracker.reader_line[0]
   release          from waiting      51.3  u_req_tracker.pending_read[22]
   design           worst             44.8  u_req_tracker.u_home_pick.above[2] to
                                            u_req_tracker.u_home_slot.store[0][13]

Against release 1.3
-------------------

==============================  =====================  =====================
Figure                          Release 1.3 (048)      Release 1.4 (051)
==============================  =====================  =====================
cells, taps apart               14,681 um2             13,731 um2
die                             46,213 um2             44,893 um2
core                            300.78 x 150.39 um     296.35 x 148.23 um
utilization, routed             52.42%                 51.81%
setup, ``SS_aged``              +39.0 ps               +57.8 ps
hold, ``FF_aged``               +8.5 ps                +9.7 ps
hold, ``FF``                    +11.1 ps               +9.7 ps
workload power, ``TT``          61.97 mW               61.77 mW
static IR drop, VDD and VSS     1.56%, 1.55%           1.66%, 1.46%
routed wire length              600,071 um             647,156 um
synthesis cells                 52,317                 52,343
placed cells                    85,902                 75,252
flops, gated share              20,870, 95.2%          20,881, 95.2%
SLVT share                      1.78%                  1.70%
global route, over capacity     0                      0
lines, branches covered         947/947, 464/464       957/957, 472/472
mutants                         30/30, 20/20           30/30, 20/20
==============================  =====================  =====================

The routed wire grew by 8% while the placed cells fell by 12%; we did not
look into it further. Hold at ``FF`` fell by 1.4 ps, to the same path as at
``FF_aged``. The VDD drop rose by 0.1 point on the narrower grid, now worst at
the forward staging buffer's check macro (11.6 mV), and the VSS drop fell, now
worst at the fill staging buffer's (10.2 mV).
