Run 042: release 1.1 with the release bars
==========================================

We cloned commit 35ae4d2, the commit of release 1.1, into an empty folder,
with the locked copies of the testbench, the reference model and the limits
beside it, linked its ``build/`` to an empty scratch folder, and ran ``make
signoff SIGNOFF_RUN_FLAGS=--release`` with 8 threads. It rebuilt the grade
libraries, synthesis, the layout, the GDS and the hand-off views, ran the
whole sign-off with the release bars and then the project's own checks, in
83 minutes. The verdict::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 16 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` is not applicable because the configuration freezes nothing,
``antenna`` because the kit has no antenna rules, ``levels`` because no macro
is a hardened block, and ``faults`` because no fault is listed. ``lock``
found the testbench, the reference model, the SRAM models and the limits
equal to their locked copies. ``record`` compared the 21 recorded figures
with ``runs/signoff.csv`` (run 040's) and passed; the figures line::

   bench_fill_gbps=14.4 bench_forward_gbps=14.4 bench_cycles=2073
   bench_lookups_per_cycle=1 bench_lookup_cycles=7 bench_forwards_per_cycle=1
   synth_cells=51745 die_area_um2=46213 core_area_um2=45234 cell_area_um2=14510
   wire_length_um=6.3052e+05 power_mw=62.61 period_ns=1.111
   setup_slack_ns=0.073637 hold_slack_ns=0.009099 timed_endpoints=90683
   exceptions=10 excepted_endpoints=746 max_delays_ns=1.111

The routed DEF equals run 041's byte for byte (SHA-256 ``596fd8fb6e8878bd``
at the start), so both release runs judged the same layout, and the DRC
draws of seeds 7 and 11 in run 041's record hold for it. The timing table
equals run 040's, with the worst path of every mode and corner.

Every own check passed (``make signoff`` ended with exit 0)::

   check_floorplan: 0 misses
   check_clock_layers: 3108 nets checked, 0 misses
   SCAN PASS 16 chains, 8257 shifts
   VT SHARE PASS: SLVT 2.19% of 85569 cells, limit 25.00%
   utilization 52.04% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19705 of 20693 flops (95.2%) behind 2260 clock gates, 988 flops in 188 ungated groups
   cell_classes: 805763 instances in 13 classes, 0 misses
   TIMING TABLE PASS
   ok: mesh_clk on M7, 0.160 um wide, 0.184 um clear of reg_error, clock pins USE CLOCK
   check_pin_order: pass
   ok: SS_aged: 700 late arcs, every one slower than in SS (mean first entry clock to output 532.0 to 561.6 ps)
   ok: FF_aged: 700 late arcs, every one slower than in FF (mean first entry clock to output 292.1 to 307.3 ps)
   handoff views: pass
   handoff netlist: pass

The read-back of the views fails on release 1.0's committed LEF and models
(from d1e0c56), whose aged models carried their fresh models' delays. We ran
``flow/handoff_check_views.tcl`` on a copy of them in a scratch folder; it
exited 1 with::

   MISS: SS_aged: 700 of 700 late arcs not slower than in SS (mean first entry clock to output 464.1 to 464.1 ps), ...
   MISS: FF_aged: 700 of 700 late arcs not slower than in FF (mean first entry clock to output 256.7 to 256.7 ps), ...
   handoff views: 2 misses

``make ci`` passed on a clean clone of b7700f0 with an empty HOME in 16
minutes 16 seconds, beside this run.

What was not run
----------------

As in run 040: DRC ran on 100 of the die's 496 windows in this run (seeds 7
and 11 on run 041's equal layout add two draws of 100, all clean, at most
300 windows in all). The equivalence of the final netlist with the RTL rests
on 64 random runs of 20,000 cycles, with no difference, for 64 of its 63,960
compare points: 32 registers' next states and 32 macro inputs, the forward
check macro's write data among them. Everything that touches the macros rests on
their typical-only views.
