Run 039: layout of the release 1.1 netlist
==========================================

This run laid out the netlist of release 1.1: the bank clock gates, the
reset-carrying enables gated once ``test_mode`` has an input delay, and the
data registers that load only under their valid bits (commits 127fbc5 and
5332965). Synthesis puts 19,705 of 20,693 flops behind 1,885 gates (95.2%)
and gives 51,757 cells. The layout was tried in three steps, each on the
whole flow, which takes about five minutes from synthesis to GDS on 8
threads. A partial sign-off (structure, equivalence, crossings, electrical,
slack and power) ran on the first full layout.

Clock tree
----------

The first trial, on the bank gates alone, showed two faults of the tree
builder. Each bank's gate had been sized by synthesis for a register group
(``ICGx1``), and the macro's 25 fF clock pin gave it a 380 ps edge. The gates
now take ``ICGx8DC``, which gives 45 ps at ``SS_aged`` (``ICGx5`` gave 70 ps).
Built as one tree, the twelve macro clock pins came out 35 ps apart, because
the tree builder looked through the bank gates and padded the staging branch
with three extra buffers::

   [WARNING CTS-0927] macro_clock reaches a clock gate or divider 187.0 ps before its last register.
   clock: u_fill_stage.u_data.u_macro        arrives  186.4 ps,  52.4 ps ahead of the flops
   clock: u_lookup.u_table.u_bank0.u_macro   arrives  151.8 ps,  87.0 ps ahead of the flops

The banks' gates and the staging macros now get a tree each. The same trial
counted the buffer levels below each clock gate. The 37 gates with 256 flops
or more (staging entries and write data, the ``dat_in`` dispatch register)
had three or four, and their clock pins arrive early by that depth. The worst
setup paths of release 1.0 ended at such gates (run 038). The tree stage now
copies each gate with more than 24 flops once for every cluster of up to 24
of its flops, and hold repair keeps 40 ps of setup slack on the paths it pads.
On that trial the worst setup slack at the tree rose from +28.5 ps to +37.4 ps
with the copies and to +55.2 ps with the hold setting.

Outline and repair
------------------

On release 1.0's core the new netlist routed at 53.4%, 1.4 points above the
target. The copies, the larger bank gates and repair add about 420 um2. The
outline was derived again for 52% from the routed cells and macros (23,650
um2): 5,570 sites by 557 rows, a core of 300.78 x 150.39 um and a die of
302.94 x 152.55 um (46,214 um2, against the goal of 47,100 um2).

The partial sign-off on the first full layout passed structure, equivalence,
crossings, slack in every mode and corner, and power, and failed electrical
on two causes::

   fail slew/func/SS: 7 pins over; worst rebuffer45113/A 0.2041 ns (at most 0.08), _056579_/B 0.2038 ns (at most 0.08)
   clockgate$_337/CLK                      0.050000    0.050781   -0.000781 (VIOLATED)

The data pins hang on ``test_mode``, whose port buffer was a delay cell
(``HB1xp67``) that no step repaired. The repair steps now keep ``test_mode``
under its case analysis for timing, since its input delay exists only for
synthesis, and repair leaves a constant net alone. Design repair and the
ECO's count of limit misses now run with ``test_mode`` released. The clock
pins were read at up to 50.8 ps by the sign-off where the flow read under 50
ps, so the ECO sizes clock drivers for 46 ps and reports what is left
against the constraints' own 50 ps.

The same partial sign-off measured 62.1 mW of workload power at ``TT``
(estimate, typical-only macro views), against 77.9 mW for release 1.0:

=====================  ===========  ===========
Part (mW)              Release 1.0  Run 039
=====================  ===========  ===========
clock tree buffers     6.70         7.42
clock gates            0.86         1.21
flops                  6.25         5.05
other cells            4.33         4.36
banks, Liberty         20.39        4.76
staging, Liberty       10.34        10.34
macros, stated         29.00        29.00
total                  77.88        62.13
=====================  ===========  ===========

The banks' clock energy fell by 15.6 mW, as run 038 estimated, and the flops
by 1.2 mW. The gate copies and the bank gates cost 1.1 mW in the tree.

Result
------

==================================  =============  ==============
Figure                              First layout   Final trial
==================================  =============  ==============
commit                              5332965        dc08957
core (um)                           297.54 x 148.77  300.78 x 150.39
routed utilization (own check)      53.4%          52.04%
global route, places over capacity  10, 9 after repair  10, 7 after repair
router violations                   0              0
setup at ``SS_aged``, flow          +47.3 ps       +53.4 ps
hold at ``FF_aged``, flow           +9.8 ps        +9.8 ps
limit misses, flow                  0              0
clock gate copies                   375            375
==================================  =============  ==============

In the final trial the flop tree's mean arrival is 179.9 ps at ``FF_aged``,
the banks are clocked 114.8 to 115.3 ps after the pin (64.6 to 65.1 ps ahead
of the flops) and the staging macros 105.1 to 106.2 ps (73.6 to 74.8 ps
ahead). Every own check passed on it: floorplan and scan, clock layers (the
``mesh_clk`` port net drops from M7 to its one load in a via stack), SLVT
share (2.19%), utilization (52.04%), clock gating (95.2% behind 2,260 gates
with the copies), cell classes, pin order, scan shift (16 chains) and the
read-back of the rebuilt views.

Not done here: the partial sign-off was stopped before its clock check
ended, and DRC, LVS, gate-level simulation and the mutants did not run on
these layouts. Global routing leaves 7 places one track over capacity, at the
edges of bank 4 and the staging macros, and detailed routing starts with
them, as release 1.0 did with 5; the router clears them with no violation.
The whole sign-off of this layout is run 040.
