Run 048: release 1.3 from a clean checkout, with the record
===========================================================

We cloned commit 60fbdd4 into an empty folder, linked its ``build/`` to an
empty scratch folder, and ran ``make signoff SIGNOFF_RUN_FLAGS=--record
SIGNOFF_RUN_JOBS=12`` with 8 layout threads. It rebuilt the grade libraries,
synthesis, the layout to GDS and the hand-off views, ran the whole sign-off
and then the project's own checks, in 86 minutes. The verdict::

   SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``, which commit 74974ba, the commit of release 1.3, adds.
The routed DEF (SHA-256 ``7c1cac19e4695ed9``) equals the one of the working
tree's last layout round. Some lines of the report::

   PASS  bench        16 of 16 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 240 s      (947 of 947 lines, 464 of 464 branches)
   PASS  mutants      2 of 2 items passed, 1570 s     (30 of 30, control 20 of 20)
   PASS  gatesim      24 of 24 items passed, 1437 s
   PASS  slack        70 of 70 items passed, 1871 s
   PASS  electrical   21 of 21 items passed, 1860 s
   PASS  ir           2 of 2 items passed, 2748 s     (VDD 1.5637 %, VSS 1.5504 %)
   PASS  drc          3 of 3 items passed, 1842 s     (100 of 496 windows)
   PASS  goals        7 of 7 items passed, 0 s        (power_mw: 61.968, at most 70)
   figures: setup_slack_ns=0.038955 hold_slack_ns=0.008458 power_mw=61.968
   synth_cells=52317 cell_area_um2=14681 wire_length_um=600071 die_area_um2=46213
   bench_cycles=2145 bench_lookup_cycles=7 timed_endpoints=91405

The own checks passed but one::

   check_floorplan: 0 misses
   check_clock_layers: 3068 nets checked, 0 misses
   XCHECK PASS (RTL, and the routed netlist with scan_out, its self-test failing on all three bad inputs)
   scan: scan_out xxxxxxx11x1x1xxx after reset
   scan: every scan_out known, step after 1386 1387 ... 1387 61 shifts
   SCAN PASS 16 chains, 8323 shifts
   VT SHARE PASS: SLVT 1.78% of 85902 cells, limit 25.00%
   utilization 52.42% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19863 of 20870 flops (95.2%) behind 2267 clock gates, 1007 flops in 192 ungated groups
   cell_classes: 798228 instances in 14 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   MISS: SS_aged: 1 of 953 check arcs not larger than in SS ... minimum_period
   rise_constraint 1111.00 against 1111.00 ps

The read-back of the views failed on one arc: the model writer had put the
``mesh_clk`` period itself into the minimum period at ``SS`` and
``SS_aged``, where the timer finds 1,017.7 and 1,075.4 ps. Taking the owner
table's row registers out of the timing brought the writer's figure down,
but we did not find why it differs. Commit 40936b7 sets each clock's minimum
period in the models to the timer's figure and rebuilds the views; run 049
reads them back.

Layout
------

The release 1.2 floorplan, outline and pins stay. Synthesis of the merged
RTL with the round-robin picks gives 52,329 cells (release 1.2: 51,797), and
the routed utilization stays at 52.4% of the same core, so the outline was
not derived again. The layout went through these rounds on the working tree,
each judged at global route and after the closure stage (the flow's own
figures, setup at ``SS_aged`` and hold at ``FF_aged``):

========  ========================================  ===========  ======  =====  =========================================
Round     Change                                    Over cap.    Setup   Hold   Outcome
========  ========================================  ===========  ======  =====  =========================================
1         round-robin picks, M6 keeps every track   0            +41.4   +10.1  timing model of ``reg_ack`` 467 ps for a
                                                                                296 ps path, view writer stopped
2         ``scan_out`` buffers at the ports         1            +70.8   +9.8   place in front of the south pin row
3         the same buffers beside the last flops    1            +55.5   +10.3  place in front of the south pin row
4         chains end off output ports instead       2            +28.6   +9.6   place in front of the south pin row
5         density band in front of the pin row      1            +24.0   +10.0  place at bank 5's corner; routed DEF
                                                                                unreadable (soft and partial blockage)
6         a multiplexer for each request kind       3            +38.1   +10.9  place in the tracker's CAM, one clock
                                                                                slew miss at 50.9 ps
7         M2 and M4 keep back less (0.45, 0.15)     0            +45.3   +11.0  clean
8         band taken away after global placement    0            +19.8   +10.0  clean, 160 mask flops ungated (94.5%)
9         mask registers behind their own gates     0            +35.5   +8.6   clean, gated share 95.2%
========  ========================================  ===========  ======  =====  =========================================

Rounds 2 to 4 dealt with ``reg_ack``'s timing model. Its flop ended chain 15,
so ``scan_out[15]`` hung on the net that also drives ``reg_ack``'s output
buffer, and the writer loaded that net with ``scan_out``'s load table. Port
buffers on every ``scan_out`` cleared the model but crowded the south pin row,
so a chain now ends on no flop that reaches an output port through buffers
alone. Round 5's density band was a soft and partial blockage at once, which
DEF does not allow, so the routed DEF did not read back; the band now guides
the global placer only. Round 8 passed every stage, but the check of clock
gating found the 160 mask flops ungated (94.5%), since their take comes after
the searches; each pick's mask now has a clock gate of its own.

Picks against the design's worst paths
--------------------------------------

``make pick-paths`` in this run, at ``SS_aged`` on the extracted wires of
the routed database, without the SRAM margins::

   pick             path          slack_ps  far end
   forward NACK     from waiting      98.6  clockgate$_1653/ENA
   forward NACK     from mask        119.3  u_fwd_tracker.u_nack_slot.store[1][25]
   forward reader   from waiting      58.3  u_fwd_tracker.reader_agent[1]
   forward reader   from mask         83.2  u_fwd_tracker.reader_txn[2]
   HOME_REQ         from waiting      87.9  u_req_tracker.u_home_slot.store[0][6]
   HOME_REQ         from mask        104.5  u_req_tracker.u_home_slot.store[0][6]
   PRED_REQ         from waiting      59.2  u_req_tracker.u_pred_slot.store[0][20]
   PRED_REQ         from mask         69.8  u_req_tracker.u_pred_slot.store[0][23]
   fill reader      from waiting     148.7  u_req_tracker.reader_line[2]
   release          from waiting      64.6  u_req_tracker.release_addr[37]
   release          from mask         84.6  u_req_tracker.release_addr[37]
   design           worst             35.5  u_lookup.u_update_queue.head_entry[1] to
                                            u_lookup.u_table.g_port[0].u_gate.u_icg/ENA

Every path into a mask register has 67.9 ps or more. The picks' worst path,
58.3 ps from the forward reader's waiting bits to its registers, is 22.8 ps
above the design's worst, a bank clock gate's enable from the update queue.
The sign-off's worst setup slack at ``SS_aged``, with the SRAM margins, is
+39.0 ps. In release 1.2 the ``NACK`` and release picks held the block's two
worst paths (47.2 and 67.0 ps at global route); with their slot-full tests
moved off the search they have 98.6 and 64.6 ps.

Against release 1.2
-------------------

==============================  =====================  =====================
Figure                          Release 1.2 (045)      Release 1.3 (048)
==============================  =====================  =====================
setup, ``SS_aged``              +73.6 ps               +39.0 ps
hold, ``FF_aged``               +7.5 ps                +8.5 ps
hold, ``FF``                    +9.9 ps                +11.1 ps
workload power, ``TT``          62.63 mW               61.97 mW
static IR drop, VDD and VSS     1.56%, 1.55%           1.56%, 1.55%
die                             46,213 um2             46,213 um2
utilization, routed             52.08%                 52.42%
synthesis cells                 51,797                 52,317
placed cells                    85,733                 85,902
flops, gated share              20,709, 95.2%          20,870, 95.2%
SLVT share                      2.19%                  1.78%
routed wire length              633,064 um             600,071 um
global route, over capacity     7 (release 1.1's)      0
lines, branches covered         928/928, 450/450       947/947, 464/464
mutants                         30/30, 20/20           30/30, 20/20
==============================  =====================  =====================

Setup fell by 34.6 ps. The worst path at ``SS_aged`` now runs from the owner
table's update queue to a bank's clock gate enable, and the timing of the
layout rounds moved by up to 50 ps between rounds with small changes, so this
layout keeps less margin than release 1.2's. It is a fresh layout, not an ECO:
every cell and wire moved.

What was not run: the DRC deck on the other 396 windows.
