Run 045: release 1.2 with the release bars
==========================================

We cloned commit e0c852e, the commit of release 1.2, into an empty folder,
with the locked copies beside it, linked its ``build/`` to an empty scratch
folder, and ran ``make signoff SIGNOFF_RUN_FLAGS=--release
SIGNOFF_RUN_JOBS=7`` with 8 threads. It rebuilt the grade libraries, both
syntheses, release 1.1's layout, the ECO, both GDS and both sets of hand-off
views in 14 minutes, then ran the two configurations' sign-off side by side
with the release bars and the project's own checks on each, in 123 minutes in
all. The verdicts::

   inveruno_cfa_eco:
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 18 s
   PASS  frozen       11 of 11 items passed, 947 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inveruno_cfa_eco: 31 passed; not applicable: antenna, levels, faults

   inveruno_cfa:
   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 18 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults

``frozen`` is applicable to the ECO and passed with its 16 new flops as added
sinks of the clock tree; the base configuration freezes nothing. The ECO's
goals held: 164 cells added (at most 520), 0 removed (at most 70) and 248
nets rerouted (at most 1,400), with workload power at 62.63 mW. Both
``record`` checks compared their figures with ``runs/signoff.csv``, release
1.1's from run 040 and the ECO's from run 044, and passed. The ECO's figures
line::

   bench_fill_gbps=14.4 bench_forward_gbps=14.4 bench_cycles=2145
   bench_lookups_per_cycle=1 bench_lookup_cycles=7 bench_forwards_per_cycle=1
   synth_cells=51797 die_area_um2=46213 core_area_um2=45234 cell_area_um2=14527
   wire_length_um=6.3306e+05 power_mw=62.628 period_ns=1.111
   setup_slack_ns=0.073637 hold_slack_ns=0.007547 timed_endpoints=90747
   exceptions=10 excepted_endpoints=778 max_delays_ns=1.111

Release 1.1's routed DEF equals run 042's byte for byte (SHA-256
``596fd8fb6e8878bd``), and the ECO's equals run 043's (``21a4e9927d55b97e``).
The ECO stage reported::

   eco: 164 cells added, 0 resized, 0 moved, 233 nets to route again
   eco: global route leaves 0 congested places, 0 with a rerouted net; the release left 7
   eco: detailed route leaves 0 violations
   eco: hold_wns_ps 8.0
   eco: clock_slew_misses 0

Every own check passed on both databases (``make signoff`` ended with exit
0)::

   inveruno_cfa_eco:
   check_floorplan: 0 misses
   check_clock_layers: 3108 nets checked, 0 misses
   XCHECK PASS (ECO netlist, make eco-xcheck)
   four-state check of the ECO netlist failed on an unknown reg_error, as it must
   SCAN PASS 16 chains, 8263 shifts
   VT SHARE PASS: SLVT 2.19% of 85733 cells, limit 25.00%
   utilization 52.08% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19713 of 20709 flops (95.2%) behind 2260 clock gates, 996 flops in 189 ungated groups
   cell_classes: 805346 instances in 14 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   handoff views: pass
   handoff netlist: pass
   handoff netlist: pass

   inveruno_cfa:
   check_floorplan: 0 misses
   check_clock_layers: 3108 nets checked, 0 misses
   SCAN PASS 16 chains, 8257 shifts
   VT SHARE PASS: SLVT 2.19% of 85569 cells, limit 25.00%
   utilization 52.04% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19705 of 20693 flops (95.2%) behind 2260 clock gates, 988 flops in 188 ungated groups
   cell_classes: 805763 instances in 14 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   handoff views: pass
   handoff netlist: pass
   handoff netlist: pass

The two sign-offs side by side at 7 jobs each took up to 46.4 GB of the
machine's 47 GB, in the timing of all five corners at once, so we added a
swap file for the run; none of it was used. ``make signoff`` gives 6 jobs
each by default.
