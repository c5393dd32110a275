Run 044: the ECO configuration's figures recorded
=================================================

Run 043's whole sign-off of the ECO database failed the bench in Verilator,
which commit 0e741c4 mended, and had no figures of this configuration to
compare with, so ``record`` failed too. We ran the checks that give the
recorded figures again on the same database, with the mended bench and
``--record``::

   signoff run signoff/inveruno_cfa_eco.toml --record \
     --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc

All nine passed in 68 minutes (the audits of the constraints took most of
it, beside the CI run of 7a8047b), and the run wrote the configuration's 19
main figures to ``runs/signoff.csv``::

   PASS  bench        16 of 16 items passed, 574 s
   PASS  slack        70 of 70 items passed, 1568 s
   PASS  power        4 of 4 items passed, 1726 s
   PASS  sdc          23 of 23 items passed, 4080 s
   figures: bench_fill_gbps=14.4 bench_forward_gbps=14.4 bench_cycles=2145
   bench_lookups_per_cycle=1 bench_lookup_cycles=7 bench_forwards_per_cycle=1
   synth_cells=51797 die_area_um2=46213 core_area_um2=45234 cell_area_um2=14527
   wire_length_um=6.3306e+05 power_mw=62.628 period_ns=1.111
   setup_slack_ns=0.073637 hold_slack_ns=0.007547 timed_endpoints=90747
   exceptions=10 excepted_endpoints=778 max_delays_ns=1.111

Against release 1.1's recorded figures the ECO adds 17.2 um2 of cells, 2,543
um of wire, 64 timed endpoints and 32 excepted ones (the new register port
flops behind the port's crossing exceptions), and keeps setup. Hold falls from
9.1 to 7.5 ps at ``FF_aged``, on the register port's ``reg_wdata[3]`` input,
whose flop's gated clock net took the eight new ``port_wdata`` flops.
``bench_cycles`` is 2,145 against 2,073: the bench of release 1.2 drives the
register port a nanosecond after the ``reg_clk`` edge, so power-up takes 72
cycles more in Verilator, while the workload's traffic and its 14.4 GB/s in
each direction are the same.

The same day's CI run of 7a8047b (``.ci/run`` from a clean clone with an empty
``HOME``, beside this run) passed in 19 minutes 57 seconds, the ECO's source
checks included (``ci-eco-signoff`` 17 minutes 20 seconds, in the background).
