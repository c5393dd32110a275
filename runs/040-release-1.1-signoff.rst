Run 040: sign-off of release 1.1 from a clean checkout
=====================================================

We cloned commit 372cd27 into an empty folder, linked its ``build/`` to an
empty scratch folder, and ran ``make signoff SIGNOFF_RUN_FLAGS=--record``
with 8 threads. It rebuilt the grade libraries, synthesis and the layout of
run 039, the GDS and the hand-off views, ran the whole sign-off and then the
project's own checks, in 94 minutes. The verdict::

   SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable because this run wrote its 19 figures to
``runs/signoff.csv`` instead of comparing them. The new file is committed as
35ae4d2, the commit of release 1.1. The rebuilt check found the committed
views equal to the fresh build (8 of 8), and the goals check passed every
goal, the new one on power among them::

   power_mw: 62.61 (at most 70)
   die_area_um2: 46213 (at most 47100)
   bench_lookup_cycles: 7 (at most 7)

Every own check passed (``make signoff`` ended with exit 0)::

   check_floorplan: 0 misses
   check_clock_layers: 3108 nets checked, 0 misses
   SCAN PASS 16 chains, 8257 shifts
   VT SHARE PASS: SLVT 2.19% of 85569 cells, limit 25.00%
   utilization 52.04% (cells, taps and macros over the core), target 52.0% within 1.0 point
   clock gating: 19705 of 20693 flops (95.2%) behind 2260 clock gates, 988 flops in 188 ungated groups
   cell_classes: 805763 instances in 13 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   handoff views: pass
   handoff netlist: pass

Against release 1.0
-------------------

==================================  ===================  ===================
Figure                              Release 1.0 (037)    Release 1.1 (040)
==================================  ===================  ===================
workload power at ``TT``            77.88 mW             62.61 mW
clock (tree and gates)              7.56 mW              9.04 mW
sequential                          6.25 mW              5.12 mW
combinational                       4.33 mW              4.35 mW
macros, Liberty                     30.74 mW             15.10 mW
macros, stated                      29.00 mW             29.00 mW
flops behind clock gates            18,468 (89.2%)       19,705 (95.2%)
clock gates (with copies)           1,661                2,260
setup at ``SS_aged``                +49.8 ps             +73.6 ps
hold at ``FF_aged``                 +10.9 ps             +9.1 ps
static IR drop, VDD and VSS         1.66%, 1.46%         1.56%, 1.55%
cells after synthesis               51,362               51,745
placed cells                        84,672               85,569
cell area (sign-off)                14,279 um2           14,510 um2
core                                297.54 x 148.77 um   300.78 x 150.39 um
die                                 45,234 um2           46,214 um2
routed utilization                  52.66%               52.04%
SLVT share                          0.80%                2.19%
wire length                         587,109 um           630,521 um
coverage, lines and branches        100%, 99.8%          100%, 99.8%
mutants, all and control            30 of 30, 20 of 20   30 of 30, 20 of 20
==================================  ===================  ===================

Both power figures hold the macros' own Liberty power and the 29 mW of stated
macro power that the sign-off adds to each instance. The banks' Liberty power
fell from 20.39 mW to 4.76 mW, and the flops' from 6.25 mW to 5.12 mW. The
clock rose by 1.48 mW: the 375 gate copies and the buffers below them clock
in every cycle, and so do the eight bank gates. The power and IR figures rest
on the typical-only macro views and are estimates. The plan gives the cells
and area by class for both releases (Routed cells).

Worst setup paths at SS_aged
----------------------------

The sign-off's ``setup.rpt`` for func at ``SS_aged`` holds five paths of
``mesh_clk`` with five distinct endpoints, and the sign-off's per-endpoint
slacks show that they are the five worst endpoints of the mode. Our own
session on the final DEF, with the parasitics that the sign-off extracted for
``SS_aged``, gave the same five slacks. Four paths start at the count of the
forward tracker's NACK slot and end in the slot's storage. The fifth runs from
the head pointer of the fill stage's write queue to its write data register.
Locations are cell positions in the die's coordinates (um), times are in ps,
and the counts of cells are in brackets. The distance adds up the steps from
cell to cell. Register names leave out the suffix that synthesis adds.

==  ======================================  ==========================================  =====  ============  ============  ======  =======  ====  =====  =======  ===========  ==========  ==========  ====  ========
#   Startpoint                              Endpoint                                    Slack  Start         End           Launch  Capture  CRPR  Setup  Clock-Q  Hold buffer  Repair      Logic       Wire  Distance
==  ======================================  ==========================================  =====  ============  ============  ======  =======  ====  =====  =======  ===========  ==========  ==========  ====  ========
1   ``u_fwd_tracker.u_nack_slot.count[1]``  ``u_fwd_tracker.u_nack_slot.store[1][30]``  73.6   119.3, 106.2  88.8, 126.8   345.2   274.2    21.8  40.6   96.0     0            355.1 (9)   444.5 (13)  22.0  144 um
2   ``u_fwd_tracker.u_nack_slot.count[1]``  ``u_fwd_tracker.u_nack_slot.store[0][30]``  74.2   119.3, 106.2  88.8, 126.5   345.2   274.7    21.8  40.6   96.0     0            355.1 (9)   444.5 (13)  22.0  144 um
3   ``u_fwd_tracker.u_nack_slot.count[1]``  ``u_fwd_tracker.u_nack_slot.store[1][33]``  78.9   119.3, 106.2  80.8, 126.8   345.2   274.3    21.8  38.0   96.0     0            379.0 (11)  418.8 (12)  21.3  130 um
4   ``u_fwd_tracker.u_nack_slot.count[1]``  ``u_fwd_tracker.u_nack_slot.store[0][33]``  79.5   119.3, 106.2  80.7, 127.0   345.2   274.8    21.8  37.9   96.0     0            379.0 (11)  418.8 (12)  21.3  129 um
5   ``u_fill_stage.pending_head[0]``        ``u_fill_stage.write_data[52]``             79.7   216.4, 87.1   171.0, 130.3  325.0   278.1    22.7  37.0   106.9    64.1 (2)     532.2 (13)  208.9 (5)   27.9  180 um
==  ======================================  ==========================================  =====  ============  ============  ======  =======  ====  =====  =======  ===========  ==========  ==========  ====  ========

The NACK slot's count sits at the south-east corner of the forward tracker,
above bank 3 and 32 um west of the core's middle. Paths 1 to 4 go east to x =
127 um, where the pick is decoded, then north-west through the select buffers
to the tracker's entry registers at x = 69 um, and end in the slot's storage
26 um below the north edge. Path 5 starts in the staging channel, south-west
of the check macros, climbs past the forward data macro to its north edge,
turns west to x = 148 um and ends by that macro's north-west corner. The fill
data macro's pins lie 76 um further east.

Paths 1 to 4 lose 48 to 49 ps on the clock. The count's leaf (14 flops) hangs
below ``clkbuf_9_4__f_mesh_clk``, a BUFx4 whose only load is that leaf (32.7
ps), and the count is clocked at 345.2 ps. The slot's storage sits behind
clock gates of six flops with one buffer below them (``clockgate$_1645``,
``clockgate$_1655``) and is clocked at 274.2 to 274.8 ps, 21.8 ps of which
come back as reconvergence. In the data path, ``nack_count`` masks the request
vector of the 32-entry pick (``cfa_pick_first``), so the count passes the
whole pick, 298 ps from its output to the pick's output with two repair
inverters that spread the masked request over the entries. Each bit of the
pick then selects its entry's 55 address, agent and transaction bits, through
seven repair buffers (337 ps). One of them is an HB1xp67 (``rebuffer17692``,
45.5 ps) that repair took as a buffer. On paths 1 and 2 the AND-OR select
(OA332x2, AND5x1 and three small gates) adds 187 ps. Wires take only 21 to 22
ps over 130 to 144 um. No hold buffer sits on these paths, and their hold at
``FF_aged`` from the entry registers has 37 to 49 ps.

To move paths 1 to 4, the pick should take the pending bits unmasked, and the
count should qualify only the push and the clearing of the picked pending bit.
The select would then start at the pending bits and no longer wait for the
count. That is an RTL change under the freeze rule. Without it, the count's
leaf hung without its single-load buffer would give back up to 30 ps, and
setup repair that leaves the delay cells to hold repair would put a faster
buffer in place of the HB1xp67.

Path 5 loses 24 ps on the clock. ``pending_head[0]`` is clocked at 325.0 ps,
through ``clockgate$_11`` (three flops) on ``clkbuf_leaf_244_mesh_clk``, again
a BUFx4 with a single load. ``write_data[52]`` is clocked at 278.1 ps through
``clock_gate_copy_183``. That copy holds 23 flops, but they spread over 50 by
53 um, more than the tree's 20 um cluster diameter, so the tree builder put a
root and five leaf buffers below it (58 ps). Across the design, 337 of the 375
copies have two such levels below them (the median copy's flops span 23 um),
so the copies have cut the depth below the large gates from three or four
levels to two, where the plan wants the tree's levels above the gates. In the
data path, the head pointer is decoded, and each decoded select picks one of
the eight queued words for all 256 bits of ``write_data``. Those 8:1 selects
are spread over x = 145 to 281 um, because the placer spread the fill stage's
write register and queue entries over the whole staging area, interleaved with
the forward stage's (median x = 230 um against 201 um). Repair reached them
with a chain of 13 buffers (532 ps), an HB1xp67 among them. The select's
OA332x1 and NAND2x1 add 97 ps. Two HB1xp67 hold buffers at the D pin
(``hold45004``, ``hold49129``, 64.1 ps here) cover the short path from
``u_fill_stage.g_pending[5].entry_data[52]``, which is clocked 48 ps before
``write_data[52]`` at ``FF_aged``. That hold path keeps 39.6 ps at ``FF_aged``
with both buffers, so about 15 ps would remain without them (an estimate from
their 24.4 ps there).

Path 5 would move with a head pointer held one-hot and copied for each group
of 32 to 64 bits, so that no single net spans the staging area, and the fill
stage's write queue and write register kept between the check macros and the
fill data macro. Release 1.0's path 5 showed the same spread. On the clock
side, copies split by the tree's cluster diameter as well as by count would
leave one level below each copy instead of two, and one hold buffer fewer
would give back about 30 ps.

Against release 1.0 (+49.8 ps at a clock gate's enable), no enable is among
the five. The worst enable is ``clock_gate_copy_190/ENA`` at +94.2 ps and the
worst macro input ``u_lookup.u_table.u_bank0.u_macro/wd_in[36]`` at +101.1 ps.
Next in line are ``u_req_tracker.release_addr[31]`` (+81.2 ps, from
``u_req_tracker.predicted[6]``) and ``u_fill_stage.write_data[106]`` (+81.8
ps).

Worst path per mode and corner
------------------------------

The timing table script (``make timing-table``) read the worst path of every mode and corner from its timing reports,
and each slack matched the report's figure. Names are as the timing reports
give them.

=====  =======  =====  ==========  =============================================  ================================================
mode   corner   check  slack (ps)  startpoint                                     endpoint
=====  =======  =====  ==========  =============================================  ================================================
func   SS       setup  136.6       u_fwd_tracker.u_nack_slot.count[1]$_SDFF_PP0_  u_fwd_tracker.u_nack_slot.store[1][30]$_DFFE_PP_
func   SS       hold   25.3        u_fwd_tracker.reader_entry[0]$_DFFE_PP_        u_fwd_tracker.reader_entry[2]$_DFFE_PP_
func   SS_aged  setup  73.6        u_fwd_tracker.u_nack_slot.count[1]$_SDFF_PP0_  u_fwd_tracker.u_nack_slot.store[1][30]$_DFFE_PP_
func   SS_aged  hold   23.1        reg_addr[1]                                    u_reg_port.port_addr[1]$_DFFE_PP_
func   FF       setup  342.7       u_mesh_reset_sync.sync_q2$_DFF_PN1_            mesh_dat_out_valid
func   FF       hold   9.9         u_fwd_tracker.reader_entry[0]$_DFFE_PP_        u_fwd_tracker.reader_entry[2]$_DFFE_PP_
func   FF_aged  setup  329.2       u_mesh_reset_sync.sync_q2$_DFF_PN1_            mesh_dat_out_valid
func   FF_aged  hold   9.1         scan_in[15]                                    u_reg_port.port_addr[4]$_DFFE_PP_
func   TT       setup  293.0       u_mesh_reset_sync.sync_q2$_DFF_PN1_            mesh_dat_out_valid
func   TT       hold   16.6        u_fwd_tracker.reader_entry[0]$_DFFE_PP_        u_fwd_tracker.reader_entry[2]$_DFFE_PP_
shift  SS       setup  398.1       u_reg_port.port_addr[0]$_DFFE_PP_              u_regs.mesh_rdata[26]$_DFFE_PP_
shift  SS       hold   25.3        u_fwd_tracker.reader_entry[0]$_DFFE_PP_        u_fwd_tracker.reader_entry[2]$_DFFE_PP_
shift  SS_aged  setup  358.8       u_reg_port.port_addr[0]$_DFFE_PP_              u_regs.mesh_rdata[26]$_DFFE_PP_
shift  SS_aged  hold   23.1        reg_addr[1]                                    u_reg_port.port_addr[1]$_DFFE_PP_
shift  FF       setup  768.8       u_reg_port.port_addr[0]$_DFFE_PP_              u_regs.mesh_rdata[26]$_DFFE_PP_
shift  FF       hold   9.9         u_fwd_tracker.reader_entry[0]$_DFFE_PP_        u_fwd_tracker.reader_entry[2]$_DFFE_PP_
shift  FF_aged  setup  750.4       u_reg_port.port_addr[0]$_DFFE_PP_              u_regs.mesh_rdata[26]$_DFFE_PP_
shift  FF_aged  hold   9.1         scan_in[15]                                    u_reg_port.port_addr[4]$_DFFE_PP_
shift  TT       setup  637.9       u_reg_port.port_addr[0]$_DFFE_PP_              u_regs.mesh_rdata[26]$_DFFE_PP_
shift  TT       hold   16.6        u_fwd_tracker.reader_entry[0]$_DFFE_PP_        u_fwd_tracker.reader_entry[2]$_DFFE_PP_
=====  =======  =====  ==========  =============================================  ================================================

Setup is worst on the NACK slot path at both slow corners (+136.6 ps at
``SS``). At ``FF``, ``FF_aged`` and ``TT`` the worst setup path is the mesh
reset synchronizer's output to ``mesh_dat_out_valid`` against the 500 ps
output budget, with 293 ps or more to spare. In shift mode, where every clock
runs at 10 ns, it is the register port's address into ``u_regs.mesh_rdata``,
which the crossing bound of 1,111 ps limits in both modes. Hold is worst at
``FF_aged`` (+9.1 ps), from ``scan_in[15]`` into the scan input of
``u_reg_port.port_addr[4]``, and at ``FF`` and ``TT`` on the scan link from
``u_fwd_tracker.reader_entry[0]`` to ``reader_entry[2]``. Both modes show the
same hold paths.

What was not run
----------------

DRC ran on 100 of the die's 496 windows, as the sign-off draws them. The
equivalence of the final netlist with the RTL rests on 20,000 random cycles
for 64 of its 63,960 compare points, the write data of the forward check
macro. Everything that touches the macros rests on their typical-only views.
The design review lists the weaknesses that the review of the change found
and left open.
