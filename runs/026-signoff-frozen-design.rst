Run 026: whole sign-off of the frozen design
============================================

Run 026 repeats run 025 on the same database, run 024, the frozen RTL at
``TRACKER_DEPTH`` 24 routed with the V6 cut pitch: ``signoff run
signoff/inveruno_cfa.toml -j 8``, both modes, all five corners, DRC and LVS.
The reset crossing that run 013 failed now passes, and so do gate-level
simulation of both netlists from random and all-ones starts, LVS, the grid,
IR drop, power, slack in both modes at every corner, and the electrical
limits. Only DRC fails, on the one ``M8.S.5`` marker that run 025 found::

   FAIL  drc          3 of 4 items passed, 2478 s
         fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, when one of the
         edges is >= 80 nm and < 120 nm : 80nm' at (288.77, 89.16) in inveruno_cfa;
         stock blocks have none
         note: the deck ran on 103 of the die's 512 windows; --seed draws others
   PASS  slack        70 of 70 items passed, 2315 s
         note: paths that touch fakeram7_64x21, fakeram7_64x256, fakeram_256x64 are
         estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed, 2653 s

The run ended after 95 minutes with this verdict::

   SIGNOFF FAIL inveruno_cfa (not signed off): 27 passed; failed: drc, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Beside DRC, ``record`` failed because ``runs/signoff.csv`` did not exist yet,
so there was nothing to compare the figures with. Routing, clocks (latency,
skew and port registers near the mean arrival), the SDC audit, exceptions,
constraints, mutants (in both groups) and the goals all passed. The figures
of the run: 51,362 synthesized cells, 94,130 placed cells (14,936 um2),
utilization 49.5%, a 78 mW workload power, setup +62.85 ps and hold
+9.6 ps. The project's own checks on the same database passed: floorplan,
clock layers, four-state, SLVT share (1.17%) and the scan shift through all
16 chains of the placed netlist of the same RTL.

Fresh and aged timing
---------------------

Worst slack in ps from the sign-off's own timing of each mode and corner, on
extracted wires with the grade's derates (``SS_aged`` and ``FF_aged`` add the
6% late aging derate). The typical-only SRAM views make every path through a
macro an estimate.

=======  ==========  =========  ===========  ==========
corner   func setup  func hold  shift setup  shift hold
=======  ==========  =========  ===========  ==========
SS       119.4       26.7       243.2        26.7
SS_aged  62.9        20.9       194.8        20.9
FF       327.9       10.7       689.5        10.7
FF_aged  314.8       9.6        666.5        9.6
TT       261.3       17.7       531.3        17.7
=======  ==========  =========  ===========  ==========

Aging costs 56.6 ps of setup at the slow corner (119.4 to 62.8 ps) and 1.1 ps
of hold at the fast one. The worst paths::

   func  setup SS_aged  62.8 ps  u_fill_stage.write_data[209] -> u_fill_stage.u_check.u_macro
   shift setup SS_aged 194.8 ps  u_reg_port.port_addr[2] -> u_regs.mesh_rdata[24]
   func  hold  FF_aged   9.6 ps  u_dat_rx.pin_flit[250] -> u_dat_rx.pin_flit[222]

The M8.S.5 marker stays in ``signoff/pending``. Its fix belongs to the grid
script (keep the M8 straps clear of the narrowed stacks at the staging
macros' edges), which would need another layout and sign-off run.

Run 027 then ran the size, placement, slack and power checks again on the
same database with ``--record``. They passed with the same figures, and
``runs/signoff.csv`` now holds the eight main figures (51,362 synthesized
cells, core 48,373 um2, die 49,385 um2, cell area 14,936 um2, 78.05 mW,
period 1.111 ns, setup +62.85 ps, hold +9.6 ps) for the record check of
later runs.
