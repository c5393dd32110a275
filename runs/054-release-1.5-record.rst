Run 054: release 1.5 recorded at both grades
============================================

We cloned commit e4d3668 into an empty folder, linked its ``build/`` to an
empty scratch folder, and ran ``make signoff SIGNOFF_RUN_FLAGS=--record``
with 8 layout threads. It rebuilt the grade libraries, synthesis at 1.0 GHz,
the layout to GDS and both grades' hand-off views, ran the two
configurations side by side (-j 7 each) and then every own check, in 60.0
minutes, beside a CI run on another clone. The routed DEF equals run 053's
first round (SHA-256 ``b16b3cccb784f760``). The verdicts::

   SIGNOFF PASS inveruno_cfa: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS inveruno_cfa_1ghz: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   signoff: inveruno_cfa ended with exit 0
   signoff: inveruno_cfa_1ghz ended with exit 0
   MAKE_EXIT=0

``lock`` had nothing to compare, because the clone's folder had no locked
copies beside it. The release run, run 055, was placed where they are.
Both runs wrote their figures into ``runs/signoff.csv`` (19 rows at 900 MHz
and 21 at 1.0 GHz, whose two extra rows are its recorded power and IR drop),
which commit ce5c32b adds. The own checks::

   check_floorplan: 0 misses
   check_clock_layers: 3162 nets checked, 0 misses
   SCAN PASS 16 chains, 8329 shifts
   VT SHARE PASS: SLVT 2.91% of 74595 cells, limit 25.00%
   utilization 51.79% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19874 of 20881 flops (95.2%) behind 2270 clock gates, 1007 flops in 192 ungated groups
   cell_classes: 773143 instances in 14 classes, 0 misses
   TIMING TABLE PASS (both grades)
   check_pin_order: pass
   check_lef_pins: 1420 pins compared, 0 misses
   handoff views of inveruno_cfa: pass
   handoff views of inveruno_cfa_1ghz: pass

The four-state check passed on the RTL and on the routed netlist, and its
self-test failed on each bad input, as it must.

Timing
------

Worst slack in ps per corner and mode (``make timing-table``). The setup
figures at ``SS_aged`` rest on the typical-only SRAM views.

========  =======  ==========  =========  ===========  ==========
grade     corner   func setup  func hold  shift setup  shift hold
========  =======  ==========  =========  ===========  ==========
1.0 GHz   SS       104.5       28.9       245.2        28.9
1.0 GHz   SS_aged  50.5        26.0       202.2        26.0
1.0 GHz   FF       303.4       11.2       630.4        11.2
1.0 GHz   FF_aged  291.8       11.2       609.9        11.2
1.0 GHz   TT       241.0       16.4       493.1        16.4
900 MHz   SS       184.1       28.9       356.2        28.9
900 MHz   SS_aged  160.3       26.0       313.2        26.0
900 MHz   FF       364.4       11.2       741.4        11.2
900 MHz   FF_aged  352.8       11.2       720.9        11.2
900 MHz   TT       302.0       16.4       604.1        16.4
========  =======  ==========  =========  ===========  ==========

Hold does not depend on the period, so both grades give the same figures.
The worst setup path at ``SS_aged`` at both grades runs from
``u_fill_stage.write_data[32]`` into the check macro ``u_fill_stage.u_check``,
the check-bit write of the plan's trial. ``make pick-paths`` at 1.0 GHz, on
the flow's extracted wires and without the SRAM margins, puts the picks 47
ps or more from failing and the design's worst at that write::

   pick             path          slack_ps  far end
   forward NACK     from waiting      53.6  u_fwd_tracker.u_nack_slot.store[1][12]
   forward reader   from mask         46.8  u_fwd_tracker.reader_agent[0]
   HOME_REQ         from mask         52.3  u_req_tracker.u_home_slot.store[1][22]
   PRED_REQ         from mask         51.8  u_req_tracker.u_pred_slot.store[0][10]
   fill reader      from mask         50.2  u_req_tracker.reader_src[2]
   release          from waiting      54.3  u_req_tracker.tracker_free[6]
   design           worst             42.2  u_fill_stage.write_data[32]/QN to
                                            u_fill_stage.u_check.u_macro/wd_in[8]

(one line of each pick, its worst of the three path kinds). On the
sign-off's parasitics the write keeps 20.5 ps over its 30 ps SRAM margin.

Other figures
-------------

===============================  ==================  ==================
Figure                           900 MHz             1.0 GHz
===============================  ==================  ==================
workload power, ``TT``           62.16 mW            65.26 mW
static IR drop, VDD and VSS      1.66%, 1.46%        1.81%, 1.59%
clock power                      8.68 mW             9.60 mW
bench, fill and forward          14.40, 14.40 GB/s   16.00, 16.00 GB/s
coverage, lines and branches     957/957, 472/472    957/957, 472/472
mutants, all and control         30/30, 20/20        30/30, 20/20
===============================  ==================  ==================

Cells, die, utilization, wire and the netlist are one for both: 13,724.4
um2 of cells, taps apart, a die of 44,893 um2, 51.79%, 640,031 um of routed
wire and 52,090 synthesized cells.

What was not run: the DRC deck on the other 384 of the die's 480 windows,
and ``lock``, as above.
