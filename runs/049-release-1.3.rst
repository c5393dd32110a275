Run 049: release 1.3 with the release bars
==========================================

We cloned commit 74974ba, the commit of release 1.3, into an empty folder,
with the locked copies beside it, linked its ``build/`` to an empty scratch
folder, and ran ``make signoff SIGNOFF_RUN_FLAGS=--release
SIGNOFF_RUN_JOBS=12`` with 8 layout threads. It rebuilt the grade libraries,
synthesis, the layout to GDS and the hand-off views, ran the whole sign-off
with the release bars and then the project's own checks, in 94 minutes, with
the CI run of the same commit beside it. The verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 17 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF equals run 048's byte for byte (SHA-256 ``7c1cac19e4695ed9``),
and every recorded figure equals run 048's, so ``record`` passed all 21. The
committed views equal the fresh build (8 of 8), the models with the timer's
minimum period among them. Every own check passed (``make signoff`` ended
with exit 0)::

   check_floorplan: 0 misses
   check_clock_layers: 3068 nets checked, 0 misses
   XCHECK PASS (RTL, and the routed netlist with scan_out; its self-test failed on its three bad inputs)
   SCAN PASS 16 chains, 8323 shifts
   VT SHARE PASS: SLVT 1.78% of 85902 cells, limit 25.00%
   utilization 52.42% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19863 of 20870 flops (95.2%) behind 2267 clock gates, 1007 flops in 192 ungated groups
   cell_classes: 798228 instances in 14 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   handoff views: pass
   handoff netlist: pass
   handoff netlist: pass

The timing table, worst slack in ps::

   corner   func setup  func hold  shift setup  shift hold
   SS       96.6        26.9       412.0        26.9
   SS_aged  39.0        21.5       373.5        21.5
   FF       382.3       11.1       770.0        11.1
   FF_aged  372.4       8.5        751.8        8.5
   TT       325.9       15.6       642.0        15.6

The worst setup path at ``SS_aged`` runs from the owner table's update queue
(``u_lookup.u_update_queue.head_entry[1]``) to bank 0's clock gate enable,
and the worst hold path at ``FF_aged`` from ``reg_addr[4]`` into the register
port. ``make pick-paths`` gave the same table as in run 048: the picks' worst
path has 58.3 ps on the extracted wires, the design's 35.5 ps.

CI. The same commit's CI run (``.ci/run`` from a clean clone with an empty
``HOME``, beside this run and at a lower priority) passed in 18 minutes 22
seconds, the source checks with mutants and coverage included
(``ci-signoff`` 15 minutes 54 seconds, in the background).

What was not run: the DRC deck on the other 396 of the die's 496 windows.
