==============================
Inveruno-CFA integration notes
==============================

The agent is one hard block, ``inveruno_cfa``, of about 262 x 131 um, placed at
each of the 32 mesh stops. Its mesh channels leave on the long north edge in the
mesh stop's pin order, and clocks, resets, the register port and scan leave on
the south edge. Ports, flits and ordering rules are in the interface
specification, and these notes list what the chip must provide around the block.


Clocks
======

``mesh_clk`` (1.111 ns) must be the clock of the mesh stop's channel registers,
because every mesh port is a single-cycle path between the mesh stop and the
agent. ``reg_clk`` (10 ns) comes with the register bus, and ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` must be timed to it at the pins.
The two clocks are asynchronous, and the block synchronizes between them itself.
In scan shift both clocks run at 10 ns.


Resets
======

===================  ==============================
Reset                Rule
===================  ==============================
``mesh_cold_rst_n``  Asserted with ``mesh_rst_n`` at power-up and after scan test, and released together with it or later, so that the epoch starts at 0. Never asserted alone while transactions are in flight.
``mesh_rst_n``       Common to every agent, cluster, home and router that share transactions. A reset of one stop alone with live transactions elsewhere is not supported, because remote requesters would wait forever on the forwards it abandons.
``reg_rst_n``        May be asserted alone at any time.
===================  ==============================

``reg_rst_n`` and ``mesh_cold_rst_n`` must stay asserted for at least four
cycles of their clock, because the flops behind the synchronizers reset
synchronously. The reset rules of the mesh channels are in the interface
specification (section Credits, Reset). In short, the two ends of a channel
leave reset at most 16 ``mesh_clk`` cycles apart, ``mesh_rst_n`` is held low for
at least 20 cycles at both ends so that the two resets always overlap, and the
mesh stop follows the same rule as the agent: send counters at 0, and its first
credit pulse no earlier than 32 cycles after its own release.

The epoch in the agent's transaction IDs has 4 bits and advances at every mesh
reset. Fewer than 16 mesh resets may occur within the longest time a response
can take to arrive, counted from the request. Otherwise an old response can carry
the current epoch and be taken for new data.


Mesh stop
=========

* Separate buffers and credit streams for the agent's local and network classes
  on ``snp_out`` and ``dat_out`` (bit 1 and bit 0 of the credit port). Local
  class flits (``SNOOP``, ``FILL``) go to the own cluster, whose buffers must
  always drain.
* At least five slots per credit stream for one flit per cycle on that stream,
  and never more than 15, the size of the agent's send counters.
* Flits with ``dst`` equal to the own agent ID on a network class (a line or
  ``NACK`` the agent sends to itself) are delivered back to the agent.
* On ``dat_in``, the two beats of a ``DATA`` or ``SNP_DATA`` line back to back,
  beat 0 first, with no beat of another line between them. Between lines, a fair
  arbitration between network sources (``DATA``) and the local cluster
  (``SNP_DATA``).
* Point-to-point order within each class between the agent and any other agent
  or home.
* No flit without a credit.


Home
====

Home agents must keep the rules of the interface specification (section Home
agents). Those that a plain directory home would not keep by itself are:

* A transaction is keyed by (agent, line), and one transaction per line is served
  at a time, from the ``HOME_REQ`` until its ``COMP``.
* A ``HOME_REQ`` from an agent whose ``NOTICE`` home recorded cancels that agent
  as the coming owner of the line. A ``HOME_REQ`` with the reissue bit (bit 79)
  set repeats an earlier request of that agent for that line.
* A forward that an agent answered with ``NACK`` is never sent to that agent
  again for the same request. Home serves it from memory or from the real owner.
* At most one forward per line is outstanding to an agent.

``NOTICE`` and ``HOME_REQ`` travel on different channels and may arrive in either
order. ``COMP`` always follows the request's ``NOTICE``.


Cluster
=======

* Accepts ``FILL`` and ``SNOOP`` unconditionally, so the mesh stop's local
  buffers always drain.
* Answers every ``SNOOP`` exactly once, with two ``SNP_DATA`` beats or one
  ``SNP_MISS``, carrying the snoop's ``txn``.
* Keeps the ``txn`` of its outstanding ``LOCAL_READ`` requests distinct, since
  ``FILL`` returns it.


Port timing
===========

Budgets are at the pins, at ``SS`` and ``SS_aged``, with the ``FF`` corners for
hold.

================================  ===========================  ============================
Ports                             External delay               Left inside the block
================================  ===========================  ============================
mesh inputs                       445 ps max, 0 min            666 ps to the first register
mesh outputs                      500 ps max, 0 min            611 ps from the clock edge
register port inputs and outputs  4.5 ns max, 0 min            5.5 ns
driver and load at every port     ``BUFx2_ASAP7_75t_R``, 5 fF
================================  ===========================  ============================

``mesh_agent_id`` is a static strap, stable before ``mesh_rst_n`` is released.
``scan_en`` and ``test_mode`` are held at 0 in functional use.


Test
====

Scan has 16 chains. Chain 15 is on ``reg_clk`` and chains 0 to 14 on
``mesh_clk``, about 800 flops each (estimate). Shift runs with ``scan_en`` and
``test_mode`` high and both clocks at 10 ns. After a scan pattern, apply the
power-up reset sequence before functional use.


Power
=====

The block's grid uses M8 and M9 straps, and the chip connects to them. The chip
routes no signals across the block on M8 and M9. The static IR drop limit of
2.5% per rail holds for the block alone, since the chip's drop adds to it, so the
chip grid must meet its own share at the block's straps. The macros draw 29 mW at
the stated figures.


Hand-off views
==============

The Makefile builds every view from a clean checkout.

===================  ==============================
View                 Content
===================  ==============================
GDS                  routed block with the macros merged
LEF                  abstract with pins, blockages on M1 to M9
Liberty              one timing model for each corner: ``SS``, ``SS_aged``, ``FF``, ``FF_aged``, ``TT``
netlist              routed netlist with scan chains stitched
SPEF                 parasitics of the routed block
SDC                  constraints for the ``func`` and ``shift`` modes
grade set-up script  writes the graded copies of the kit's Liberty (aging derates, 80 ps data and 50 ps clock transition limits)
pin order            the pin order file in flow/, which the mesh stop's order must match
timing table         fresh and aged setup and hold slack for each corner
===================  ==============================
