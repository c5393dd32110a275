Run 025: whole sign-off of run 024
==================================

The whole sign-off ran on run 024, the frozen RTL routed with the new V6
cut pitch, in both modes and at all five corners, with DRC and LVS, using
``-j 8`` and its own output folder (``build/signoff/inveruno_cfa``). The
memory in use read between 15 and 21 GB each time it was looked at, with a
CI run beside it. The project's own checks ran on the same database.

The run never gave a verdict. After 68 minutes it was still auditing the
constraints of both modes at ``SS``, the last step left, which had run for
23 minutes, and it was then stopped with the session that had started it.
Run 026 repeats it on the same database. The router's check had also written 38
markers for one tile (``tile17``: 20 end-of-line keep-out, 9 metal spacing,
6 minimum width and 3 others, on M3 and M5), and whether the command counts
them or leaves them out as tile-edge markers is not known until its report.
The figures below come from the reports that were complete.

Timing
------

Setup and hold met in both modes at every corner, on extracted wires with
the aging derates. Figures are the worst slack of each report:

=========  ===========  ===========  ===========  ===========
corner     func setup   func hold    shift setup  shift hold
=========  ===========  ===========  ===========  ===========
SS         119.4 ps     26.7 ps      243.2 ps     26.7 ps
SS_aged    62.8 ps      20.9 ps      194.8 ps     20.9 ps
FF         327.9 ps     10.7 ps      689.5 ps     10.7 ps
FF_aged    314.8 ps     9.6 ps       666.5 ps     9.6 ps
TT         261.3 ps     17.7 ps      531.3 ps     17.7 ps
=========  ===========  ===========  ===========  ===========

Aging costs 56.6 ps of setup at the slow corner and 1.1 ps of hold at the
fast one. The worst paths are::

   func  setup SS_aged  62.8 ps  u_fill_stage.write_data[209]$_DFF_P_ -> u_fill_stage.u_check.u_macro
   shift setup SS_aged 194.8 ps  u_reg_port.port_addr[2]$_DFFE_PP_ -> u_regs.mesh_rdata[24]$_DFFE_PP_
   func  hold  FF_aged   9.6 ps  u_dat_rx.pin_flit[250]$_DFFE_PP_ -> u_dat_rx.pin_flit[222]$_DFFE_PP_
   func  hold  FF       10.7 ps  u_lookup.l3_addr[20]$_DFFE_PP_ -> u_lookup.l3_addr[23]$_DFFE_PP_

The worst hold paths in shift mode are the same as in functional mode.
The slew, capacitance and fanout reports are empty at every corner in both
modes.

Layout
------

Static IR drop is 1.66% on VDD and 1.55% on VSS. The DRC deck ran on all
103 windows. ``V6.S.1-2-3`` is gone. One marker of a rule that stock blocks
do not break remains::

   M8.S.5 288.71 89.12 288.831 89.195

It lies over a staging macro, where an M8 strap starts on the M9 strap at
x = 288.63 um. The stack on the rail beside it is only 106 nm wide, and its
M8 pad (106 by 54 nm, with the grid generator's M8 patch) ends 75 nm below
the strap, where the rule wants 80 nm for an edge of 80 to 120 nm. Every
full-width stack has an edge of 320 nm and is judged by the stock M8 rules
only. The markers of ``GCUT.AUX.1``, ``M4.W.5``, ``M4.S.2``, ``M2.A.1``,
``M3.A.1``, ``M3.W.1``, ``V1.M2.EN.2`` and ``M6.W.5`` that run 013 also
showed lie in the margins around the windows, where shapes of cells and
wires are cut, and none of them is counted.

Project checks
--------------

=====================  ======  ==========================================
check                  result  figure
=====================  ======  ==========================================
floorplan              pass    0 misses, 46.2% placed
clock layers           pass    2,186 trunk nets on M6 and M7, 0 misses
four-state (xcheck)    pass    XCHECK PASS
=====================  ======  ==========================================
