Run 056: layout of the register port's repair
=============================================

The register port now learns of a mesh reset from the pin through a reset
synchronizer of its own on ``reg_clk``, and sends again an access that the
reset caught before ``reg_ack`` rose (commit 674db06). We ran ``make gds``
with 8 layout threads from synthesis at 1.0 GHz, in three tries.

The new testbench case, a mesh reset swept over a ``THRESHOLD`` write in 89
steps of 0.374 ns, fails on release 1.5's RTL in 54 of the 89 trials, those
with the reset asserted 10.149 to 29.971 ns after the sampling edge (between
``reg_clk`` edges 1 and 3)::

   ERROR cycle 10782: reg_ack rises while the mesh side is in reset
   ERROR cycle 10877: read of 0x1 after a mesh reset 10.149 ns into its write gives 0x2, expected 0x3

On the repaired RTL it passes at both periods, with the other eleven runs.

Global route overflow
---------------------

Synthesis gave 53,314 cells and 20,883 registers (release 1.5: 52,102 and
20,881). Its own estimate, on fan-out wires before any repair, missed the
1,000 ps clock by 95.9 ps on the training FIFO's count, behind the
``req_in`` receive buffer's slot count. Layout repair closed that path, as
below.

The first try stopped at global route, in the check that this release adds
to the stage, with one place over capacity before repair::

   violation type: Vertical congestion
   comment: capacity:21 usage:22 congestion:1
   bbox = (55.8600, 88.3500) - (56.4300, 88.9200) on Layer -

The gcell lies in logic, 45 um above the table banks. Of the 149 cells in a
6 by 5 um window around it, 74 are ``OA332x1``, with eight inputs each. Their pins
take M3 tracks, and the stage kept back 0.35 of M3. Repair's incremental
route did not clear the place: the second try, with the check moved to the
route after repair (which is what detailed routing takes), stopped there with
the same place, one track over::

   FLOW FAIL: global route left 1 congested places after repair, see build/flow/grt/congestion_after_repair.rpt

Both stops show the check failing on a real overflow. With M3 keeping back
0.3 instead of 0.35 (one more M3 track in a gcell of this size), the third
try had no place over capacity before or after repair and went on to GDS in
3 minutes 9 seconds.

Figures
-------

Flow summaries at ``SS_aged``, 1.0 GHz, against run 053's round 1 (release
1.5):

==========================  ===========  ===========
Figure                      Run 053.1    Run 056
==========================  ===========  ===========
setup before global repair  -146.2 ps    -148.1 ps
setup after global repair   +44.7 ps     +51.0 ps
setup, final                +42.2 ps     +45.2 ps
hold, final (FF_aged)       +11.8 ps     +9.6 ps
congested places            0            0 (1 with M3 at 0.35)
ECO cells                   88           110
detailed route violations   0            0
cell area, taps included    13,898.4     13,962.2
==========================  ===========  ===========

Sign-off of this database at 1.0 GHz with ``--only
slack,electrical,placement`` passed slack (70 of 70), electrical (21 of 21)
and placement (4 of 4), with setup +53.8 ps at ``SS_aged``, hold +9.2 ps and
13,788 um2 of cells without taps (project goal 13,800; release 1.5 13,724).
At 900 MHz, ``--only design,bench,coverage,mutants`` passed with 964 of 964
lines and 475 of 475 branches covered, and ``--only
crossings,structure`` passed crossings (5 of 5) with the new reset
synchronizer under the reset scheme. The mutant check passed at 29 of 30 and
19 of 20, but left two survivors: ``accept`` inverted as the load condition
of ``reg_rdata`` and ``reg_error``, and ``~test_mode`` held at 1 in the new
synchronizer, which no run can show while the testbench ties ``test_mode``
low. Commit 2f44171 adds a test for each, in the ``reg_reset`` run, which fails
on its mutant and passes on the RTL: ``reg_rdata`` and ``reg_error`` must read
0 from the end of a port reset until the next ``reg_ack``, and with
``test_mode`` high a mesh reset must leave the registers and the port alone::

   ERROR cycle 441: reg_rdata 0xfff and reg_error 0 after a port reset that followed a CONTROL read
   ERROR cycle 9726: read of 0x0 with mesh_rst_n low in capture mode gives 0x0, expected 0x6b7

The same mutant of the other reset synchronizers' ``~test_mode`` would still
survive for ``reg_rst_n`` and ``mesh_cold_rst_n``, which no run asserts in
capture mode.

The 64 um2 of cells over release 1.5 follow from a different synthesis and
placement rather than the new flops (two more registers, 20,883 against
20,881): synthesis gave 1,212 more cells, and the ECO stage changed
110 cells against 88.
