Run 036: the closing sign-off from a clean checkout
===================================================

A fresh clone of commit 479e36d, with no ``build/`` folder, ran ``make
signoff`` alone: grade set-up, synthesis, every layout stage to the ECO and
the merged GDS, the hand-off views, the whole ``signoff run`` with ``-j 8``,
and then the project's own checks. The layout came out equal to run 035 byte
for byte (same DEF), and so did the hand-off views. The sign-off took 80
minutes, the constraint audits last, and the whole target about 98 minutes.

Verdict
-------

::

   PASS  rebuilt      8 of 8 items passed, 19 s
   PASS  slack        70 of 70 items passed, 2512 s
         note: paths that touch fakeram7_64x21, fakeram7_64x256, fakeram_256x64 are
         estimates: the timing views are typical only
   PASS  drc          3 of 3 items passed, 2767 s
         note: the deck ran on 96 of the die's 480 windows; --seed draws others
         note: 69088 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3435 s
   PASS  clocks       24 of 24 items passed, 4760 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of the command passed: lock, rebuilt, size, structure, design,
bench, crossings, coverage, equiv, grid, lvs, placement, rtl, gatesim,
macros, parasitics, electrical, slack, corners, drc, mutants, power, ir,
routing, exceptions, constrained, clocks, sdc, goals and record. The record
check compared 21 figures with ``runs/signoff.csv`` (written by run 034 on
run 033, within 2% or 22 ps of slack), for example::

   cell_area_um2   14279, recorded as 14200 (within 284)
   die_area_um2    45234, recorded as 45234 (within 905)

The project's own checks, in the same target, all passed::

   ok: core 297.54 x 148.77 um, aspect 2.00
   ok: utilization 50.5%, window 49% to 51% for 52% routed
   ok: 15 mesh chains of 1375 to 1376 flops, 1 on reg_clk
   check_clock_layers: 2179 trunks checked, 0 misses
   XCHECK PASS
   SCAN PASS 16 chains, 8257 shifts
   VT SHARE PASS: SLVT 0.80% of 84672 cells, limit 25.00%
   utilization 52.66% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 18468 of 20693 flops (89.2%) behind 1661 clock gates, 2225 flops in 247 ungated groups
   cell_classes: 777652 instances in 13 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   handoff views: pass
   handoff netlist: pass

The read-back of the hand-off views with the open tools::

   ok: abstract 299.70 x 150.93 um, class BLOCK
   ok: supply pin VDD on M8 and M9
   ok: obstructions on M1, M2, M3, M4, M5, M6, M7
   ok: SS_aged against SS, mean of the first table entries: rising_edge 449.0 to 449.0 ps,
       setup_rising -33.2 to -23.8 ps, hold_rising 126.4 to 140.4 ps
   ok: 84684 instances linked to the kit and the macros
   ok: every net with a load annotated (837 drivers without a load have none)
   ok: func constraints stand alone, worst slack with the SS libraries 44.0 ps setup, 28.4 ps hold

Fresh and aged timing
---------------------

Worst slack in ps of each mode and corner, from the sign-off's own timing
on extracted wires (``make timing-table``):

=======  ==========  =========  ===========  ==========
corner   func setup  func hold  shift setup  shift hold
=======  ==========  =========  ===========  ==========
SS       103.7       28.2       359.1        28.2
SS_aged  49.8        28.2       315.8        28.2
FF       355.0       10.9       749.2        10.9
FF_aged  341.9       10.9       728.7        10.9
TT       292.5       17.3       611.7        17.3
=======  ==========  =========  ===========  ==========

Aging costs 53.9 ps of setup at the slow corner. Hold is the same fresh and
aged, because the derates differ only in their late value.

Other figures: static IR drop 1.66% on VDD (11.6 mV at the fwd check-bit
macro) and 1.46% on VSS, workload power 77.9 mW, mesh_clk skew 29.4 ps,
clock slew 23.1 ps at ``TT``, port register skew 12.0 to 12.5 ps against
the 55.6 ps window, 0 router violations.

DRC on other windows
--------------------

The deck runs on a sample of windows, so the same layout (run 035, in the
working build) was also run with ``signoff run --only drc`` at two other
seeds, each with its own ``--out``:

=========  ===================  ============================  ======
Seed       Windows              Stock-class markers (rules)   Result
=========  ===================  ============================  ======
default    96 of 480 (run 036)  69,088 (17)                   pass
7          96 of 480            69,585 (18)                   pass
11         96 of 480            71,947 (17)                   pass
=========  ===================  ============================  ======

None of the three found a violation outside the classes that stock blocks
break too. The windows of the three draws can overlap, so together they cover
at most 288 of the 480 windows, and the rest of the die was not checked by the
deck.

The equivalence of the final netlist with the RTL (``rtl``) rests on a proof
for all but 64 of 63,952 compare points, the write data pins of the
check-bit macros, which it checked over 20,000 random cycles.
