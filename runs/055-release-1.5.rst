Run 055: release 1.5 with the release bars
==========================================

We cloned commit 5e5b539, the commit of release 1.5, into an empty folder
beside the locked copies, linked its ``build/`` to an empty scratch folder,
and ran ``make signoff SIGNOFF_RUN_FLAGS=--release`` with 8 layout
threads. It rebuilt the grade libraries, synthesis, the layout to GDS and
both grades' hand-off views, ran the 1.0 GHz and then the 900 MHz
configuration with the release bars (-j 10 each), and then every own check,
in 80.6 minutes. The verdicts::

   SIGNOFF PASS inveruno_cfa_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: inveruno_cfa ended with exit 0
   signoff: inveruno_cfa_1ghz ended with exit 0
   MAKE_EXIT=0

In each configuration ``lock`` passed (3 of 3), ``rebuilt`` 15 of 15 (every
committed view of both grades equals the fresh build) and ``record`` passed
against run 054's rows (23 of 23 at 1.0 GHz, 21 of 21 at 900 MHz). The
routed DEF equals runs 053 and 054's (SHA-256 ``b16b3cccb784f760``), so
their figures and timing tables hold for this run. Every own check passed::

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

The four-state check passed on the RTL and the routed netlist, and its
self-test failed on each of its three bad inputs, as it must.

The first try
-------------

The first try, from a clean clone of ce5c32b, ran the two configurations
side by side (-j 7 each), as run 054 had. Six minutes in, with both runs'
mutant builds compiling, the machine's 47 GB were used up: the two runs'
own processes held 10.7 and 8.0 GB and seven timing sessions 2.1 to 3.7 GB
each. The out-of-memory killer ended the 900 MHz run (exit 137) after its
``equiv`` group, while the 1.0 GHz run went on. We stopped that try, and
``make signoff`` now runs the two configurations one after the other
(commit 5e5b539). Run 054 had passed side by side with less overlap.

What was not run: the DRC deck on the other 384 of the die's 480 windows.
