Run 057: the repaired register port recorded at both grades
===========================================================

We cloned commit ab65ff3 into an empty folder beside the locked copies,
linked its ``build/`` to an empty scratch folder, and ran ``make signoff
SIGNOFF_RUN_FLAGS=--record`` with 8 layout threads. It rebuilt the grade
libraries, synthesis, the layout to GDS and both grades' hand-off views, ran
the 1.0 GHz and then the 900 MHz configuration (-j 10 each) and then every
own check, in 201 minutes, beside partial sign-off runs and CI on other
clones for part of the time. The routed DEF equals run 056's (SHA-256
``e56bf374fedca363``). The verdicts::

   SIGNOFF PASS inveruno_cfa_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: inveruno_cfa ended with exit 0
   signoff: inveruno_cfa_1ghz ended with exit 0
   make: *** [Makefile:230: signoff] Error 1

``lock`` passed (3 of 3) and ``rebuilt`` 15 of 15 in both. Both wrote their
figures into ``runs/signoff.csv`` (21 rows at 1.0 GHz, 19 at 900 MHz), which
commit 5a5ab79 adds. One own check failed::

   MISS: listed group u_req_tracker.line_ptr* matches no ungated register
   clock gating: 19916 of 20883 flops (95.4%) behind 2298 clock gates, 967 flops in 189 ungated groups
   check_clock_gating: 1 misses

Synthesis of the repaired RTL put the fill line pointer behind a clock gate,
so the list's entry for it was stale. Its reason, that the gate enable would
join the ``dispatch_flit`` paths, no longer limits anything: that path is the
design's worst at ``SS_aged`` and keeps +53.8 ps at 1.0 GHz. Commit 9074cb5
removes the entry, and the check then passes on the same database with 0
misses. The other own checks passed in the run::

   check_floorplan: 0 misses
   check_clock_layers: 3395 nets checked, 0 misses
   XCHECK PASS
   SCAN PASS 16 chains, 8329 shifts
   VT SHARE PASS: SLVT 2.36% of 76474 cells, limit 25.00%
   utilization 51.94% (cells, taps and macros over the core), target 52.0% within 1.0 point
   cell_classes: 773021 instances in 14 classes, 0 misses
   TIMING TABLE PASS (both grades)
   check_pin_order: pass
   check_lef_pins: 1420 pins compared, 0 misses
   handoff views of inveruno_cfa: pass
   handoff views of inveruno_cfa_1ghz: pass

The mutant check passed at 29 of 30 and 19 of 20 in both configurations, with
the two survivors of run 056, since ab65ff3 predates their tests. Run 058
runs the source and gate-level checks on the final testbench.

Timing
------

Worst slack in ps per corner and mode (``make timing-table``). The setup
figures at ``SS_aged`` rest on the typical-only SRAM views.

========  =======  ==========  =========  ===========  ==========
grade     corner   func setup  func hold  shift setup  shift hold
========  =======  ==========  =========  ===========  ==========
1.0 GHz   SS       106.4       26.2       337.3        26.2
1.0 GHz   SS_aged  53.8        25.6       299.3        25.6
1.0 GHz   FF       322.8       9.2        677.8        9.2
1.0 GHz   FF_aged  312.5       9.2        659.7        9.2
1.0 GHz   TT       258.7       15.9       557.4        15.9
900 MHz   SS       200.9       26.2       448.3        26.2
900 MHz   SS_aged  164.8       25.6       410.3        25.6
900 MHz   FF       383.8       9.2        788.8        9.2
900 MHz   FF_aged  373.5       9.2        770.7        9.2
900 MHz   TT       319.7       15.9       668.4        15.9
========  =======  ==========  =========  ===========  ==========

The worst setup path at ``SS_aged`` runs from ``dispatch_flit[17]`` to the
enable of ``clock_gate_copy_290``, and the worst hold path at ``FF`` and
``FF_aged`` between two ``queue_ready`` bits of the forward staging buffer.
``make speed-trial`` on this run's ``SS_aged`` parasitics finds no endpoint
short of its SRAM margin at either grade. The check-bit write into
``u_fwd_stage.u_check`` is the nearest, 54.4 ps at 1.0 GHz, 24.4 ps over its
30 ps margin (release 1.5: 20.5 ps). The nearest port paths are a mesh input
at +133.3 ps and a mesh output at +62.8 ps at 1.0 GHz, and +200.3 ps and
+123.8 ps at 900 MHz.

Against release 1.5
-------------------

============================  =================  =================
Figure                        Run 054 (1.5)      Run 057
============================  =================  =================
setup ``SS_aged``, 1.0 GHz    +50.5 ps           +53.8 ps
setup ``SS_aged``, 900 MHz    +160.3 ps          +164.8 ps
hold ``FF``, ``FF_aged``      +11.2 ps           +9.2 ps
power ``TT``, 900 MHz         62.16 mW           61.92 mW
power ``TT``, 1.0 GHz         65.26 mW           64.99 mW
IR drop VDD, 900 MHz / 1 GHz  1.66% / 1.81%      1.66% / 1.81%
cells, taps apart             13,724 um2         13,788 um2
synthesis cells               52,090             53,302
placed cells                  74,595             76,474
routed wire                   640,031 um         646,583 um
utilization                   51.79%             51.94%
SLVT share                    2.91%              2.36%
flops behind clock gates      95.2% of 20,881    95.4% of 20,883
============================  =================  =================

What was not run: the DRC deck on the other 384 of the die's 480 windows.
