Run 058: source and gate-level checks of the final testbench
============================================================

Run 057 signed off commit ab65ff3, whose testbench still let the two mutants
of run 056 survive. The later commits add the two cases that catch them
(2f44171), remove a stale entry of the ungated register list, and change
documents and run records. None is an input of synthesis or layout, so run
057's database, netlists and views stand for them.

In the working checkout, at ce40ea3 with ``build/`` holding a layout from the
same sources and flow as run 057 (the routed DEF has the same SHA-256,
``e56bf374fedca363``), we ran each configuration with ``signoff run ... --only
lock,design,bench,coverage,mutants,gatesim -j 4``, the 900 MHz one beside
run 057's last checks and CI, the 1.0 GHz one after it::

   SIGNOFF PARTIAL inveruno_cfa (not signed off): 6 passed; not run: size, equiv, rtl, ...
   SIGNOFF PARTIAL inveruno_cfa_1ghz (not signed off): 6 passed; not run: size, equiv, rtl, ...

Every check that ran passed at both grades: lock (3 of 3), design (14 of 14),
bench (16 of 16), coverage (964 of 964 lines, 475 of 475 branches), gatesim
(24 of 24) and mutants, 30 of 30 and 20 of 20, against 29 and 19 in run 057.
The changed runs took 23,719 cycles in 0.76 s (``mesh_reset``) and 7,531 in
0.43 s (``reg_reset``) at 1.112 ns in the sign-off's Verilator build.

The clock gating check, run on the same database after the stale entry went
(commit 9074cb5)::

   clock gating: 19916 of 20883 flops (95.4%) behind 2298 clock gates, 967 flops in 189 ungated groups
   check_clock_gating: 0 misses

What was not run on the final commit: the layout, timing, power, DRC, LVS and
equivalence checks (run 057 ran them on the same database), the other own
checks, and any run with the release bars.
