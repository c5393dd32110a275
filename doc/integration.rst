==============================
Inveruno-CFA integration notes
==============================

The agent is one hard block, ``inveruno_cfa``, with a die of 298.512 x 150.390 um
(release 1.4, run 050). It is placed once at each of the 32 mesh stops. The mesh channels
leave on the long north edge in the mesh stop's pin order, and the clocks,
resets, register port and scan leave through the middle of the south edge.
Ports, flits, credits and the register map are in the interface
specification. These notes say what the chip must provide around the block
and what it receives. The README says which release is signed off and lists
what stays open.


Clocks
======

=============  ===========================  ==============================================
Clock          Period                       Use
=============  ===========================  ==============================================
``mesh_clk``   1.111 ns (900 MHz grade),    mesh ports and all logic but the register port's handshake
               1.000 ns (1.0 GHz grade)
``reg_clk``    10 ns (100 MHz)              register port, asynchronous to ``mesh_clk``
both, shift    10 ns                        scan shift
=============  ===========================  ==============================================

``mesh_clk`` must also clock the mesh stop's channel registers, because each
mesh port is a single-cycle path between the mesh stop and the agent. The two
clocks are asynchronous and the block synchronizes between them itself, so
the chip needs no phase relation between them. Clock uncertainty is 30 ps for
setup and 8 ps for hold, on both clocks and in both modes.

Clock latency
-------------

Both clock pins lie on the south edge, in the gap in the middle of the bank
row. ``mesh_clk`` is an M7 pin, 0.16 um square, at x = 146.50 to 146.66 um
(die origin at the lower left), and ``reg_clk`` an M7 pin of signal width at
x = 132.75 um. Both are clock pins (``USE CLOCK``) in the abstract, and
``runs/pin_order.csv`` gives every pin's place. The chip brings ``mesh_clk``
in on its trunk layers to the pin, and the block's tree starts straight above
it.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. In run 050 the flow reports a mean flop arrival of
198.2 ps behind the ``mesh_clk`` pin at ``FF_aged``. The 12 SRAM macros hang on
two small balanced trees of their own, the banks behind their clock gates.
The banks are clocked 140.8 to 142.1 ps and the staging macros 127.6 to 128.6
ps after the pin, 56.2 to 70.6 ps ahead of the flops, so that their 50 ps
input hold is met without hold buffers. That lead is internal and asks
nothing of the chip.

The chip must clock the mesh stop's channel registers together with the
block's registers, not with its clock pin. In clock tree synthesis the
``mesh_clk`` pin is therefore a sink with an insertion delay of its own, and the
chip's tree reaches it earlier than the mesh stop's registers by that delay
(about 200 ps at ``FF_aged``). Any difference comes straight out of the port
budgets, out of setup on one side of the boundary and out of hold on the
other. Each timing model carries the tree's insertion at its corner as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``mesh_clk`` and
``reg_clk``, and its other arcs start at the clock pins, so chip timing sees
the latency without further work. Like every arc, the two clock tree arcs
carry the corner's derates: the late one 1.05 at ``SS``, ``FF`` and ``TT`` and
about 1.11 at ``SS_aged`` and ``FF_aged``, the early one 0.95. The chip's tree
must therefore balance to the plain insertion, the ``max_clock_tree_path`` arc
divided by its corner's late derate, and not to the arc itself, which would
clock the mesh stop's registers up to 30 ps late and take that from hold at
the mesh outputs. ``min_clock_tree_path`` is the early branch of the SRAM
trees, not a register. The same rule holds for ``reg_clk``, where
the 10 ns period leaves far more room.


Port timing
===========

Budgets are external delays at the pins, counted from the mean clock arrival
at the registers. They hold in both modes and at all corners.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - External delay, max and min
     - Left inside the block
   * - mesh inputs (``*_in_valid``, ``*_in_flit``, ``*_out_credit``,
       ``mesh_agent_id``)
     - 445 ps, 0
     - 666 ps to the first register
   * - mesh outputs (``*_out_valid``, ``*_out_flit``, ``*_in_credit``)
     - 500 ps, 0
     - 611 ps from the clock edge
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 4.5 ns, 0
     - 5.5 ns
   * - ``reg_ack``, ``reg_error``, ``reg_rdata``
     - 4.5 ns, 0
     - 5.5 ns
   * - ``scan_in``, ``scan_out``
     - 40% of the chain's clock period, 0
     - 60% of the period

The external delay on the scan ports of chains 0 to 14 is therefore 444.4 ps
in functional mode, and 4 ns on chain 15 and on all chains in shift mode.
The block's constraints drive each input with a ``BUFx2_ASAP7_75t_R`` and
load each output with 5 fF.

``mesh_agent_id`` is a static strap that must be stable before ``mesh_rst_n``
is released. ``scan_en`` and ``test_mode`` are held at 0 in functional use. The
reset pins are asserted asynchronously and released through the block's
synchronizers. The constraints bound only the assertion path from each pin,
to one ``mesh_clk`` period, and do not check removal at the pins, so the chip's
reset tree needs no timing relation to the clocks.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Rule
   * - ``mesh_rst_n``
     - Common to every agent, cluster, home and router that share
       transactions. A reset of one stop alone while transactions are live
       elsewhere is not supported, because remote requesters would wait
       forever on the forwards it abandons. It is held low for at least 20
       ``mesh_clk`` cycles at both ends of each channel, and the two ends of
       a channel leave reset at most 16 cycles apart, so the two resets always
       overlap. Fewer than 16 mesh resets may occur within the longest time a
       response can take, counted from its request, because the 4-bit epoch in
       the agent's transaction IDs advances at every mesh reset and an older
       response would otherwise be taken for new data.
   * - ``mesh_cold_rst_n``
     - Asserted with ``mesh_rst_n`` at power-up and after scan test, and
       released together with it or later, so that the epoch starts at 0.
       It is not asserted alone while transactions are in flight.
   * - ``reg_rst_n``
     - May be asserted alone at any time, and is held for at least four
       ``reg_clk`` cycles.

Each clock must run while its reset is asserted, because the flops behind the
reset synchronizers reset synchronously. Outside a ``reg_rst_n`` reset,
``reg_clk`` may stop, also during an access, which completes when the clock
runs again. After a mesh reset the agent needs
no help from the chip. It advances the epoch, waits before announcing its
credits (see below) and initializes the owner table for 256 cycles, during
which lookups go to home.


Credits and registers
=====================

Both ends of each channel set their send counters to 0 at reset and announce
their receive slots only after their reset ends. The agent drives its first
credit pulse on each input channel no earlier than 32 ``mesh_clk`` cycles
after its reset synchronizer releases, then one pulse per cycle until the
channel's slots are announced: 5 on ``req_in``, ``snp_in`` and ``rsp_in``, and
6 on ``dat_in``. The mesh stop must also wait at least 32 cycles after its own
release before its first credit pulse. With the 16-cycle release skew, no
pulse then reaches a counter that is still in reset, in either order. The
interface specification gives the edges (section Credits, Reset).

The register map is in the interface specification (section Register port).
No write is needed for normal operation. The reset values enable prediction,
training, ECC correction and parity checking (``CONTROL`` = 0xF) with a
confidence threshold of 2 (``THRESHOLD``). The registers live in the
``mesh_clk`` domain and only ``mesh_rst_n`` resets them, so software that
sets other values must write them again after every mesh reset. The error
counters are 16 bits, saturate and clear on any write. While the mesh domain
is in reset ``reg_ack`` does not rise and the access waits. Otherwise ``reg_ack``
follows within eight ``reg_clk`` cycles, which a host can use as its time-out.


Mesh stop
=========

* Separate buffers and credit streams for the agent's local and network
  classes on ``snp_out`` and ``dat_out`` (bit 1 and bit 0 of the credit port).
  Local class flits (``SNOOP``, ``FILL``) go to the stop's cluster, whose
  buffers must always drain.
* At least five slots per credit stream for one flit per cycle on that stream,
  and no more than 15, the size of the agent's send counters.
* Flits with ``dst`` equal to the stop's agent ID on a network class (a line or
  ``NACK`` the agent sends to itself) are delivered back to the agent.
* On ``dat_in``, the two beats of a ``DATA`` or ``SNP_DATA`` line back to back,
  beat 0 first, with no beat of another line between them. Between lines, a
  fair arbitration between network sources (``DATA``) and the local cluster
  (``SNP_DATA``).
* Point-to-point order within each class between the agent and any other agent
  or home.
* No flit without a credit.


Home
====

Home agents must keep the rules of the interface specification (section Home
agents). Those that a plain directory home would not keep by itself are:

* A transaction is keyed by (agent, line), and one transaction per line is
  served at a time, from the ``HOME_REQ`` until its ``COMP``.
* A ``HOME_REQ`` from an agent whose ``NOTICE`` home recorded cancels that agent
  as the coming owner of the line. A ``HOME_REQ`` with the reissue bit (bit 79)
  set repeats an earlier request of that agent for that line.
* A forward that an agent answered with ``NACK`` is not sent to that agent
  again for the same request. Home serves it from memory or from the real
  owner.
* At most one forward per line is outstanding to an agent.

``NOTICE`` and ``HOME_REQ`` travel on different channels and may arrive in either
order. ``COMP`` always follows the request's ``NOTICE``.


Cluster
=======

* Accepts ``FILL`` and ``SNOOP`` unconditionally, so the mesh stop's local
  buffers always drain.
* Answers each ``SNOOP`` once, with two ``SNP_DATA`` beats or one ``SNP_MISS``,
  carrying the snoop's ``txn``.
* Keeps the ``txn`` of its outstanding ``LOCAL_READ`` requests distinct, since
  ``FILL`` returns it.


Pins
====

=====  =====  ===========  ==========================================
Edge   Pins   Layers       Placement
=====  =====  ===========  ==========================================
north  1,303  M5 and M7    mesh channels and ``mesh_agent_id``, one pin every 0.228 um, alternating layers
south  115    M5 and M7    clocks, resets, register port and scan, 0.3 um apart in the 40 um gap in the middle of the bank row
=====  =====  ===========  ==========================================

The order of both edges is in the interface specification (section Pin
order). ``runs/pin_order.csv`` lists the routed pins in that order with their
edge, index, layer and position, and ``make check-pin-order`` holds the
routed pins to the order and the edge rules.


Test
====

=========  ===========  =============  ==============================================
Mode       ``scan_en``  ``test_mode``  Behaviour
=========  ===========  =============  ==============================================
func       0            0              normal operation, ``mesh_clk`` 1.111 ns or 1.000 ns by grade and ``reg_clk`` 10 ns
shift      1            1              both clocks at 10 ns, all chains shift, reset synchronizers hold their resets released
capture    0            1              functional paths with the resets held released (not a separate timing mode)
=========  ===========  =============  ==============================================

Scan is full scan in 16 chains, and no chain mixes clocks. The reset
synchronizers' flops are the only ones left out.

=============  ============  ================================
Chains         Clock         Flops each, run 050
=============  ============  ================================
0 to 14        ``mesh_clk``  1,387 or 1,388 (20,814 in all)
15             ``reg_clk``   61
=============  ============  ================================

The chains are stitched again after the clock tree, clock leaf by clock leaf,
so their order is set by the layout and changes with each layout run. The
flow writes it to ``build/flow/cts/scan_chains.txt``. Each chain starts with a
line giving its number, clock, length and scan ports, followed by its flops
from ``scan_in`` to ``scan_out``. Test patterns must be generated from the list
of the released run. ``make scan-shift`` shifts a pattern through each chain
of the routed netlist with that list. In the RTL ``scan_out`` is tied to 0.

Both timing modes hold ``scan_en`` and ``test_mode`` by case analysis, so their
switching between shift and capture is not timed by the hand-off constraints.
The placement stage builds ``scan_en``'s buffer tree by location, with leaves
of up to 32 enables, and it is timed against an input delay of 40% of the
``mesh_clk`` period. After scan test the power-up reset sequence is
applied with ``test_mode`` at 0 before functional use.


Power
=====

The block's supply pins are the straps of its grid. VDD and VSS run north to
south on M9, 0.32 um wide and alternating every 2.7 um across the block. The
M8 straps run east to west every 10.8 um, 0.08 um wide, and stop at the
macros' keep-outs. The abstract lists both layers as pins, so the chip grid
can join the block on either. Signals inside the block use M1 to M7 only, and
the chip routes no signals across the block on M8 and M9.

Static IR drop is signed off on the block alone, with ideal supplies on its M9
pin shapes and the macros drawing the stated powers:

===================  =====  ============
Macro                Count  Power for IR
===================  =====  ============
``fakeram_256x64``   8      2.5 mW each
``fakeram7_64x256``  2      4 mW each
``fakeram7_64x21``   2      0.5 mW each
===================  =====  ============

The macros draw 29 mW in all. The limit is 2.5% per rail for this block alone,
because the chip grid's drop adds to it. The chip grid must therefore join
all M9 straps and meet its share of the drop at the straps.

=====  ================  ==============================
Rail   Drop              Worst point
=====  ================  ==============================
VDD    1.66% (11.6 mV)   ``u_fwd_stage.u_check.u_macro``
VSS    1.46% (10.2 mV)   ``u_fill_stage.u_check.u_macro``
=====  ================  ==============================

These figures come from sign-off run 051, with 55 M9 pin shapes on each of
VDD and VSS. They are estimates, since they rest on the stated macro powers.
The same run gave a workload power of 61.8 mW for the whole block at ``TT``,
of which 29 mW is the stated macro power and 15.1 mW the macros' own Liberty
power (77.9 mW in release 1.0, composed the same way).


Estimates
=========

The SRAM Liberty is typical only (clock to data 218 ps, setup and hold
50 ps), and all corners use it with a 10% derate (1.166 late at the aged
corners). The figures that rest on it are estimates:

* timing paths that start or end at a macro, at all corners, and the
  SRAM clock lead,
* the IR drop and power figures, which rest on the stated macro powers.

The real slow-corner macros are likely slower than the derate says, so paths out
of a macro keep 125 ps and paths into a macro 30 ps of setup slack at
``SS_aged``, beside the 0 ps that sign-off asks of other paths. The
specification derives these margins (section SRAM models), and sign-off
run 051 timed them with the margins in. On the fast
side there is no margin: hold into the flops that a macro feeds rests on the
view's clock to data at ``FF``. The block must be timed again once real macro
views exist.


Hand-off views
==============

``make handoff`` builds the views from the routed database into
``build/handoff/``, and ``make handoff-check`` reads each one back with the
open tools.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - How it is made
   * - GDS
     - ``inveruno_cfa.gds``
     - the routed DEF merged with the kit's cell layouts by
       ``flow/merge_gds.py``. The kit has no SRAM layout, so the 12 macros are
       empty cells, and the chip merges the real layouts under the same cell
       names.
   * - LEF
     - ``inveruno_cfa.lef``
     - the abstract writer in ``flow/handoff_views.tcl``. Class ``BLOCK``,
       298.512 x 150.390 um, signal pins on M5 and M7 (``mesh_clk`` on M7),
       both clock pins ``USE CLOCK``, obstructions over the whole block on M1
       to M7, supply pins on M8 and M9.
   * - Liberty
     - ``inveruno_cfa_SS.lib``, ``_SS_aged``, ``_FF``, ``_FF_aged``, ``_TT``
       (900 MHz grade) and ``inveruno_cfa_1ghz_SS.lib`` and so on (1.0 GHz
       grade)
     - ``flow/handoff_timing.tcl``, one corner a session, from the routed
       database and its SPEF (see below). The two grades' models differ in
       their library name and title only, since no arc depends on the period.
   * - netlist
     - ``inveruno_cfa.v``, ``inveruno_cfa_physical.v``
     - ``flow/handoff_views.tcl``. The first leaves out taps and fill and
       serves timing, simulation and equivalence. The second holds all
       instances, for layout versus schematic.
   * - SPEF
     - ``inveruno_cfa.spef``
     - one extraction with the kit's extraction rules. The kit has one set,
       so the SPEF serves all corners.
   * - SDC
     - ``inveruno_cfa_func.sdc``, ``inveruno_cfa_shift.sdc``, and
       ``inveruno_cfa_1ghz_func.sdc``, ``inveruno_cfa_1ghz_shift.sdc``
     - ``flow/handoff_timing.tcl`` (see below), with the grade's period,
       mesh budgets and the bounds that follow the period.
   * - pin table
     - ``runs/pin_order.csv``
     - ``scripts/pin_table.tcl`` (``make pin-table``) from the routed pins, in
       the order of ``flow/pin_order.txt``.
   * - clock layers
     - ``runs/clock_layers.png``
     - ``flow/clock_picture.tcl`` (``make clock-picture``), the clock nets of
       the routed design coloured by layer, with the trunks on M6 and M7.
   * - timing table
     - ``build/signoff/timing_table.rst``, ``timing_table_1ghz.rst``
     - ``scripts/timing_table.tcl`` (``make timing-table``), fresh and aged
       worst slack per corner and mode from the whole sign-off's report, with
       the worst setup and hold path of each (startpoint, endpoint, slack)
       from the sign-off's own timing reports.

The Liberty models are written without port drivers, because a driving cell
on a clock port would be counted into each arc of that clock, and the chip
brings its drivers. Every arc of a model carries its corner's derates, the 5%
on-chip variation at every corner and the aging on top at ``SS_aged`` and
``FF_aged``, so that the model times the block as the sign-off does at that
corner. The chip must therefore leave the block's instance without a derate of
its own. An aged model is slower than its fresh one in every late arc and
check, and equal in the early arcs, because aging slows late delays only. The
models are written in functional mode
with ``scan_en`` and ``test_mode`` at 0, so shift timing is covered only by
the shift SDC, on the netlist and SPEF.

The SDC of each mode stands alone. All values are resolved, the mean clock
arrival of the port budgets included, which becomes a reference pin on the
register nearest the mean. It carries the ``SS_aged`` derates, and its first
line says so.

The LEF, both grades' five Liberty models and their SDC files of release
1.5 are committed in ``views/``. The LEF and the pin table are release
1.4's, unchanged, and ``make check-lef-pins`` holds every pin shape of the
LEF to release 1.4's table (``tests/cases/lef_pins_release_1.4.txt``), so
the 1.0 GHz part drops into the chiplet floorplan in the 900 MHz part's
place. Both configurations' rebuilt checks compare every committed view
with a fresh build, so none can drift from the routed database, and
``make handoff-views`` copies fresh builds into ``views/``. The read-back
checks that the abstract is a block with its supply pins on M8 and M9 and its
obstructions on M1 to M7 only, that each model has the abstract's pins and
arcs from both clocks, that each aged model is slower than its fresh model in
every late arc and check, arc by arc, that the netlist links to the kit and the macros with all
loaded nets annotated, and that each SDC reads on it without unconstrained
endpoints.


Grade set-up script
===================

The long-life grade is applied to the installed kit by
``scripts/grade_liberty.tcl``, which needs tclsh 8.6 and ``FLOW_HOME`` set
to the flow folder of OpenROAD-flow-scripts, whose ASAP7 platform holds the
kit's NLDM Liberty and the three SRAM views. ``make grade`` runs it and then
its check:

.. code-block:: sh

   export FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow
   tclsh scripts/grade_liberty.tcl build/grade
   tclsh scripts/grade_check.tcl build/grade

A second argument names another Liberty folder in place of the platform's.
The script writes graded copies of the 15 standard-cell libraries (five
families in LVT, RVT and SLVT) and the three SRAM views into
``build/grade/lib/SS``, ``FF`` and ``TT``, and one derate file per corner,
``build/grade/derate_CORNER.tcl``. The aged corners read their fresh corner's
Liberty and differ only in their derates.

The script only adds derates and tightens limits. Each ``max_transition`` and
``default_max_transition`` above the grade is lowered to 80 ps on data pins
and 50 ps on clock pins, a clock pin without a limit of its own gets the 50
ps one, and the tables are left as they are. The derate files hold:

==================  ============  ============  ==================
Corner              Cells         Nets          SRAM macros
==================  ============  ============  ==================
SS, FF, TT          0.95, 1.05    0.95, 1.05    0.90, 1.10
SS_aged, FF_aged    0.95, 1.113   0.95, 1.05    0.90, 1.166
==================  ============  ============  ==================

Each pair is early, late. Aging is the further 6% on late cell delays only,
so it never slows a capture clock in setup analysis. Setup is signed off at
``SS_aged``, and hold at ``SS``, ``SS_aged``, ``FF`` and ``FF_aged``. ``TT``
serves power and clock slew.

``scripts/grade_check.tcl`` compares each graded library with the kit's,
pin by pin. It fails when a pin's limit or the default limit is above the
kit's or above the grade's, when a pin is missing, and when a derate file
differs from the figures above, which it derives from the 5% OCV, the 10% for
the typical-only macros and the 6% aging. ``make grade`` runs it right after
the script, so a graded set that loosens a limit stops the build before
synthesis. ``make grade-check-selftest`` runs a copy of the script whose clock
limit is loosened to 60 ps and passes only when the check fails on its output,
naming the clock pins above 50 ps.


Netlist
=======

The hand-off netlist is written by ``make handoff`` from the routed database of
run 051, the sign-off record of release 1.4, which ``make signoff`` built from
a clean checkout of commit 7add7d8 (``TRACKER_DEPTH`` 24). The same flow gives
the same database at any later
commit that leaves the flow's inputs alone, as the rebuilt check shows for the
committed views. The netlist contains the stitched scan chains of that run's
chain list. The table of fresh and aged timing per corner comes from the whole
sign-off of the same database, with the worst setup and hold path of each
mode and corner (``make timing-table``, record of run 051).
