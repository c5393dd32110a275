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
``mesh_cold_rst_n``  Asserted with ``mesh_rst_n`` at power-up and after scan test, and released no earlier than it. Never asserted alone while transactions are in flight.
``mesh_rst_n``       Common to every agent, cluster, home and router that share transactions. A reset of one stop alone with live transactions elsewhere is not supported, because remote requesters would wait forever on the forwards it abandons.
``reg_rst_n``        May be asserted alone at any time.
===================  ==============================

Every reset must stay asserted for at least four cycles of its running clock,
because the flops behind the synchronizers reset synchronously. The two ends of
any mesh channel must leave reset at most 16 ``mesh_clk`` cycles apart, and the
mesh stop must follow the same rule as the agent: send counters at 0, and its
first credit pulse no earlier than 32 cycles after its own release.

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
* At least six slots per credit stream for one flit per cycle on that stream.
* Flits with ``dst`` equal to the own agent ID on a network class (a line or
  ``NACK`` the agent sends to itself) are delivered back to the agent.
* On ``dat_in``, a fair arbitration between network sources (``DATA``) and the
  local cluster (``SNP_DATA``). Each staging buffer absorbs a run of up to four
  beats for itself at one per cycle, so full rate needs no run longer than that
  while both kinds wait.
* No flit without a credit.


Home
====

* At most one forward per line outstanding to an agent. A second forward for the
  same line may be sent only after the first has been answered.
* An agent whose direct request is refused with ``NACK`` sends ``HOME_REQ`` with
  the same transaction ID as its ``NOTICE``. A requester whose home-routed
  forward is refused sends ``HOME_REQ`` again with the same ID. Home must take
  both as the live request.
* ``NOTICE`` and ``HOME_REQ`` travel on different channels and may arrive in
  either order. ``COMP`` always follows the request's ``NOTICE``.
* A line supplied from memory carries ``from_cache`` = 0. Each request is
  answered with at most one line.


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
