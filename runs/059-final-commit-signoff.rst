Run 059: sign-off of release 1.6's final commit with the release bars
=====================================================================

We cloned commit 88d4818, release 1.6's final commit, into an empty folder
beside the locked copies, linked its ``build/`` to an empty scratch folder,
and ran ``make signoff SIGNOFF_RUN_FLAGS=--release`` with 8 layout threads
and nothing else running on the machine. It rebuilt the grade libraries,
synthesis (53,314 cells before layout), the layout to GDS and both grades'
hand-off views, ran the 1.0 GHz and then the 900 MHz configuration (-j 10
each) with the release bars and then every own check. The make exited 0
after 3 h 33 min (wall clock; at most 16.7 GB resident in one process).

The routed DEF equals run 057's (SHA-256 ``e56bf374fedca363``). Global
route found 0 congested places before and after repair, and the router 0
violations. The verdicts::

   SIGNOFF PASS inveruno_cfa_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: inveruno_cfa ended with exit 0
   signoff: inveruno_cfa_1ghz ended with exit 0

The 1.0 GHz configuration took 97 minutes and the 900 MHz one 94. ``lock``
passed (3 of 3) and ``rebuilt`` 15 of 15 in both, and ``record`` 23 of 23 at
1.0 GHz and 21 of 21 at 900 MHz, against run 057's figures in
``runs/signoff.csv``: every figure in that file equals run 057's (setup slack 53.753 ps at 1.0 GHz
and 164.753 ps at 900 MHz, hold 9.212 ps, cell area 13,788.2 um2, power
64.99 and 61.92 mW, IR drop 1.81% at 1.0 GHz, wire 646,583 um, 53,302
synthesized cells, bench cycles 2,215 and 2,145). ``signoff/pending`` is
empty, so the release bars had nothing open to refuse. Mutants 30 of 30 and
20 of 20, coverage 964 of 964 lines and 475 of 475 branches, gatesim 24 of
24, DRC on 96 of the die's 480 windows with no marker outside the stock
classes, LVS 7 of 7.

The own checks, all passed::

   check_floorplan: 0 misses
   check_clock_layers: 3395 nets checked, 0 misses
   XCHECK PASS
   SCAN PASS 16 chains, 8329 shifts
   VT SHARE PASS: SLVT 2.36% of 76474 cells, limit 25.00%
   utilization 51.94% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19916 of 20883 flops (95.4%) behind 2298 clock gates, 967 flops in 189 ungated groups
   check_clock_gating: 0 misses
   cell_classes: 773021 instances in 14 classes, 0 misses
   TIMING TABLE PASS (both grades)
   check_pin_order: pass
   check_lef_pins: 1420 pins compared, 0 misses
   handoff views of inveruno_cfa: pass
   handoff views of inveruno_cfa_1ghz: pass

The four-state check's self-tests failed on their three bad inputs, as they
must (an unknown ``reg_error``, an unknown ``scan_in[3]``, a chain one flop
short).

Timing
------

``make timing-table`` gives the same worst slack in every corner and mode as
run 057 (``doc/release.rst``, section Release 1.6): setup at ``SS_aged``
+53.8 ps at 1.0 GHz and +164.8 ps at 900 MHz, from ``dispatch_flit[17]`` to
the enable of ``clock_gate_copy_290``; hold +9.2 ps at ``FF`` and
``FF_aged``. ``make speed-trial`` on this run's ``SS_aged`` parasitics of
each grade prints the same classes and figures as on run 057's: no endpoint
short of its SRAM margin, the check-bit write 54.4 ps at 1.0 GHz (24.4 ps
over its 30 ps margin), the nearest mesh input +133.3 ps and output +62.8 ps
at 1.0 GHz, and +200.3 ps and +123.8 ps at 900 MHz.

What was not run: the record with ``--record`` (the file keeps run 057's
figures, which this run met), a DRC run on the other 384 windows, and
``.ci/run`` on this commit.
