====================================
Inveruno-CFA interface specification
====================================

The agent sits between its mesh stop and the rest of the chip. It talks to the
mesh stop through four credit-based channels in each direction, is configured
through a request and acknowledge register port on its own clock, and has a scan
port. The owner table and the SEC-DED code of the staging buffers are internal,
but a reference model needs them, and they are defined in the specification
(sections Owner table and Staging buffers).


Ports
=====

Every mesh port is sampled or launched on the rising edge of ``mesh_clk``, and
every register port on the rising edge of ``reg_clk``.

=======================  ===  =====  =====  ==============  ==============================
Port                     Dir  Width  Edge   Clock           Meaning
=======================  ===  =====  =====  ==============  ==============================
``mesh_req_in_valid``    in   1      north  ``mesh_clk``    a request flit is present
``mesh_req_in_flit``     in   128    north  ``mesh_clk``    request flit
``mesh_req_in_credit``   out  1      north  ``mesh_clk``    one pulse returns one ``req_in`` slot
``mesh_req_out_valid``   out  1      north  ``mesh_clk``    a request flit is present
``mesh_req_out_flit``    out  128    north  ``mesh_clk``    request flit
``mesh_req_out_credit``  in   1      north  ``mesh_clk``    one pulse returns one ``req_out`` slot
``mesh_snp_in_valid``    in   1      north  ``mesh_clk``    a snoop-class flit is present
``mesh_snp_in_flit``     in   128    north  ``mesh_clk``    snoop-class flit
``mesh_snp_in_credit``   out  1      north  ``mesh_clk``    one pulse returns one ``snp_in`` slot
``mesh_snp_out_valid``   out  1      north  ``mesh_clk``    a snoop-class flit is present
``mesh_snp_out_flit``    out  128    north  ``mesh_clk``    snoop-class flit
``mesh_snp_out_credit``  in   2      north  ``mesh_clk``    bit 0 returns a network-class slot, bit 1 a local-class slot
``mesh_rsp_in_valid``    in   1      north  ``mesh_clk``    a response flit is present
``mesh_rsp_in_flit``     in   64     north  ``mesh_clk``    response flit
``mesh_rsp_in_credit``   out  1      north  ``mesh_clk``    one pulse returns one ``rsp_in`` slot
``mesh_rsp_out_valid``   out  1      north  ``mesh_clk``    a response flit is present
``mesh_rsp_out_flit``    out  64     north  ``mesh_clk``    response flit
``mesh_rsp_out_credit``  in   1      north  ``mesh_clk``    one pulse returns one ``rsp_out`` slot
``mesh_dat_in_valid``    in   1      north  ``mesh_clk``    a data flit is present
``mesh_dat_in_flit``     in   320    north  ``mesh_clk``    data flit
``mesh_dat_in_credit``   out  1      north  ``mesh_clk``    one pulse returns one ``dat_in`` slot
``mesh_dat_out_valid``   out  1      north  ``mesh_clk``    a data flit is present
``mesh_dat_out_flit``    out  320    north  ``mesh_clk``    data flit
``mesh_dat_out_credit``  in   2      north  ``mesh_clk``    bit 0 returns a network-class slot, bit 1 a local-class slot
``mesh_agent_id``        in   5      north  static          this stop's agent number, stable before ``mesh_rst_n`` is released
``mesh_clk``             in   1      south                  mesh clock, 1.111 ns (900 MHz grade) or 1.000 ns (1.0 GHz grade)
``mesh_rst_n``           in   1      south  async           mesh domain reset, active low
``mesh_cold_rst_n``      in   1      south  async           power-on reset of the epoch, active low, asserted with ``mesh_rst_n``
``reg_clk``              in   1      south                  register port clock, 10 ns, asynchronous to ``mesh_clk``
``reg_rst_n``            in   1      south  async           register port reset, active low
``reg_req``              in   1      south  ``reg_clk``     access request, a level
``reg_write``            in   1      south  ``reg_clk``     1 for a write, 0 for a read
``reg_addr``             in   8      south  ``reg_clk``     register address
``reg_wdata``            in   32     south  ``reg_clk``     write data
``reg_ack``              out  1      south  ``reg_clk``     access done, a level
``reg_error``            out  1      south  ``reg_clk``     bad address or write to a read-only register, valid with ``reg_ack``
``reg_rdata``            out  32     south  ``reg_clk``     read data, valid with ``reg_ack``
``scan_en``              in   1      south  static in func  scan shift enable, 0 in functional use
``test_mode``            in   1      south  static          holds the synchronized resets released for scan, 0 in functional use
``scan_in``              in   16     south  chain clock     scan chain inputs, chain 15 on ``reg_clk``, the others on ``mesh_clk``
``scan_out``             out  16     south  chain clock     scan chain outputs, 0 in RTL
=======================  ===  =====  =====  ==============  ==============================

The north edge carries 1,303 pins and the south edge 115. ``reg_ack``,
``reg_error`` and ``reg_rdata`` are 0 after ``reg_rst_n``, and ``reg_error`` and
``reg_rdata`` are only meaningful while ``reg_ack`` is high.


Flits
=====

Every flit starts with a common 24-bit header. Fields not listed are driven 0
and ignored on input.

=======  =======  ==============================
Bits     Field    Meaning
=======  =======  ==============================
[3:0]    opcode   see Messages
[8:4]    ``dst``  destination agent, the mesh routes on it (own ID for the local cluster)
[13:9]   ``src``  source agent
[23:14]  ``txn``  transaction ID
=======  =======  ==============================

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Flit
     - Bits
     - Field
   * - ``req``, ``snp`` (128)
     - [63:24]
     - line address
   * - 
     - [68:64]
     - ``req_agent``, original requester (``HOME_FWD`` only)
   * - 
     - [78:69]
     - ``req_txn``, original requester's transaction ID (``HOME_FWD`` only)
   * - 
     - [79]
     - reissue, set on a ``HOME_REQ`` that follows a ``NACK`` for the same request
   * - ``rsp`` (64)
     - [63:24]
     - line address
   * - ``dat`` (320)
     - [24]
     - beat, 0 for the lower 32 bytes of the line and 1 for the upper
   * - 
     - [25]
     - poison
   * - 
     - [26]
     - ``from_cache``, 1 when a cache supplied the line, 0 when home's memory did
   * - 
     - [319:64]
     - 256 data bits

The agent's own transaction IDs are ``txn[9:6]`` = epoch and ``txn[5:0]`` =
request tracker entry. The home of a line address ``a`` is
``a[4:0] ^ a[9:5] ^ a[14:10] ^ a[19:15]``.

Messages
--------

====  ==============  =======================  =======  ==============================
Code  Name            Channel                  Class    Use and fields
====  ==============  =======================  =======  ==============================
1     ``LOCAL_READ``  ``req_in``                        read from the local cluster: ``txn`` is the cluster's ID, address
2     ``HOME_REQ``    ``req_out``                       to home: ``dst`` = home(address), ``src`` = own ID, ``txn`` = {epoch, entry}, address
3     ``PRED_REQ``    ``snp_out``, ``snp_in``  network  direct request to the predicted owner: ``dst`` = owner, ``src`` = requester, ``txn`` = requester's ID, address
4     ``HOME_FWD``    ``snp_in``                        forward from home of ``req_agent``'s request ``req_txn`` for the address
5     ``SNOOP``       ``snp_out``              local    to the own cluster: ``dst`` = ``src`` = own ID, ``txn`` = forward tracker entry (0 to 31), address
6     ``NOTICE``      ``rsp_out``                       to home with every ``PRED_REQ``: ``dst`` = home, ``src`` = own ID, ``txn`` = {epoch, entry}, address
7     ``COMP``        ``rsp_out``                       to home when a request completes: same fields as ``NOTICE``
8     ``NACK``        ``rsp_out``, ``rsp_in``           out: ``dst`` = requester, ``src`` = own ID, ``txn`` = requester's ID, address. In: from a predicted owner or a forward target, ``txn`` = ours
9     ``SNP_MISS``    ``rsp_in``                        from the own cluster: the snoop with ``txn`` = forward entry found no line
10    ``DATA``        ``dat_in``, ``dat_out``  network  in: a beat for our request (``txn`` = ours, ``src`` = supplier, ``from_cache``). Out: a beat for a remote requester (``dst`` = requester, ``txn`` = requester's ID, ``src`` = own ID, ``from_cache`` = 1)
11    ``SNP_DATA``    ``dat_in``                        from the own cluster: a beat for forward entry ``txn``
12    ``FILL``        ``dat_out``              local    to the own cluster: ``dst`` = own ID, ``txn`` = cluster's ID, ``src`` = supplier and ``from_cache`` as received
====  ==============  =======================  =======  ==============================

A line is two ``dat`` flits, beat 0 and beat 1, with the same ``txn``. The agent
sends beat 0 first. On ``dat_in`` the two beats of a ``DATA`` or ``SNP_DATA``
line must arrive back to back, beat 0 first, with no beat of another line between
them. The agent also accepts the beats in any other order, but full rate and
freedom from deadlock at a ``TRACKER_DEPTH`` above 32 are specified only for this
one. Outgoing poison is the corrected poison OR an uncorrectable error in the
staging buffer. A flit with an opcode that its channel does not carry is dropped
and its credit returned.

Responses
---------

==========================  ==============================
Input                       What the agent sends
==========================  ==============================
``LOCAL_READ``              ``PRED_REQ`` and ``NOTICE`` when predicted, else ``HOME_REQ``. After both beats of the line, ``FILL`` beat 0, ``FILL`` beat 1, then ``COMP``.
``PRED_REQ``                ``SNOOP``. On ``SNP_DATA``, two ``DATA`` beats to the requester. On ``SNP_MISS``, ``NACK`` to the requester.
``HOME_FWD``                the same as ``PRED_REQ`` for requester ``req_agent`` and ID ``req_txn``, at once or after being held (see Collisions)
``NACK``                    for an entry that has no beat of its line yet: ``HOME_REQ`` with the same ``txn`` and the reissue bit set. An entry in PRED also releases its held forward and trains its owner down. Otherwise dropped.
``DATA``                    nothing until the line's second beat, then as for ``LOCAL_READ``
``SNP_MISS``, ``SNP_DATA``  as for ``PRED_REQ``
==========================  ==============================

The lookup of a ``LOCAL_READ`` sampled at edge 0 drives its request on the pins
from edge 6 when nothing competes for the channel and it has credit. Prediction
and training follow the specification's Owner table section. ``COMP`` is never
sent before the entry's ``NOTICE`` or before its ``FILL`` beat 1.


Credits
=======

Every channel direction has one credit stream, except ``snp_out`` and
``dat_out``, which have two. The local class (bit 1) carries ``SNOOP`` and
``FILL`` to the own cluster and the network class (bit 0) carries ``PRED_REQ`` and
``DATA`` to other agents. The mesh stop keeps separate buffers for the two
classes, so a snoop or fill never waits behind traffic for other agents. A sender
holds one counter per stream, 0 after reset. It sends a flit only when the
flit's stream has a credit, and each flit takes one. Each cycle in which a credit
bit is high at the sampling edge returns one slot to that stream.

The agent's send counters are 4 bits wide, so a stream may have at most 15 slots
at the mesh stop. A pulse that would take a counter past 15 is an interface
violation and is caught by an assertion in the agent.

Receive side
------------

==================================  =====
Channel                             Slots
==================================  =====
``req_in``, ``snp_in``, ``rsp_in``  5
``dat_in``                          6
==================================  =====

A flit sampled at edge *t* gets its credit pulse from edge *t*\ +1 at the
earliest, when it leaves the buffer in the cycle after it was sampled. The mesh
stop samples the pulse at edge *t*\ +2, counts it at *t*\ +3 and can launch the
next flit on that slot at *t*\ +4, sampled by the agent at *t*\ +5. That loop of
five cycles is why five slots carry one flit per cycle. The sixth slot on
``dat_in`` covers a cycle in which a beat cannot leave the dispatch register
behind the buffer. A flit returns its credit in the cycle after it leaves the
head, so a run of flits taken at one per cycle gives one pulse per cycle, each
one cycle behind its flit, and a flit that waits at the head returns its credit
that much later. Only the announcement after reset can leave pulses owed, and
those go out one per cycle ahead of the later ones. A flit that arrives without a
credit is an interface violation and is caught by an assertion in the agent.

Send side
---------

A credit pulse sampled at edge *k* is counted at *k*\ +1, and a flit on that
credit can be driven from edge *k*\ +2, sampled by the mesh stop at *k*\ +3.
With a mesh stop that returns a credit as the agent does, sampled by the agent
two edges after the mesh stop sampled the flit, the loop is five cycles, so one
flit per cycle on a stream needs five slots for it at the mesh stop.
``mesh_<c>_out_valid`` is high for one cycle per flit.

Reset
-----

Both ends of every channel set their send counters to 0 at reset and return
their receive slots only after their own reset, so nothing is sent to logic in
reset. Let *r* be the first ``mesh_clk`` edge at which ``mesh_rst_n`` is sampled
high. The agent's reset synchronizer releases after edge *r*\ +1. The agent
counts credit pulses sampled from edge *r*\ +2 on, and it drives its first credit
pulse on each input channel no earlier than edge *r*\ +33, 32 cycles after its
release, then one per cycle until all of the channel's slots are announced. The
two ends of a channel must leave reset at most 16 ``mesh_clk`` cycles apart, so
with the 32-cycle wait no pulse reaches a counter that is still in reset, in
either order. ``mesh_rst_n`` must be held low for at least 20 ``mesh_clk`` cycles
at both ends, so that with that skew the two resets always overlap.

``out_valid`` and ``in_credit`` fall as soon as ``mesh_rst_n`` is asserted,
without waiting for a clock edge. A flit or credit pulse on the pins at that
moment is lost together with the credits, because the mesh stop resets too.


Register port
=============

Handshake
---------

The port uses a four-phase level handshake on ``reg_clk``:

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The agent performs the access in the ``mesh_clk`` domain and raises
   ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid.
#. The host lowers ``reg_req``. ``reg_write``, ``reg_addr`` and ``reg_wdata``
   may change from the next cycle.
#. The agent lowers ``reg_ack`` at the first ``reg_clk`` edge at which it
   samples ``reg_req`` low. The host may raise ``reg_req`` for the next access
   once it has sampled ``reg_ack`` low.

The port arms whenever it samples ``reg_req`` low, at any ``reg_clk`` edge and
also during a ``reg_rst_n`` reset, and it disarms when it starts an access. It
starts an access only while armed. A host that has ``reg_req`` low at some edge
during a reset and raises it in the first cycle after release is served, while a
request whose access had already started is not replayed after a reset and is
ignored until it is lowered. After ``reg_rst_n`` rises, the port starts no
access before the third ``reg_clk`` edge at which it samples the pin high.
The latency of each phase is set by the synchronizers and is not fixed. With the
mesh side out of reset, ``reg_ack`` follows within eight ``reg_clk`` cycles,
which a testbench may use as a time-out.

A write of 0x3 to ``THRESHOLD``, with a typical latency:

================  ===========  =============  ============  =============  ===========  ==============================
``reg_clk`` edge  ``reg_req``  ``reg_write``  ``reg_addr``  ``reg_wdata``  ``reg_ack``  Note
================  ===========  =============  ============  =============  ===========  ==============================
0                 1            1              0x01          0x3            0            request sampled
1                 1            1              0x01          0x3            0            written in the mesh domain about 3 ns after edge 0
2                 1            1              0x01          0x3            0            acknowledge in the synchronizer
3                 1            1              0x01          0x3            0            acknowledge seen, ``reg_ack`` rises after this edge
4                 1            1              0x01          0x3            1            host sees ``reg_ack`` and lowers ``reg_req``
5                 0            x              x             x              1            ``reg_req`` low sampled, ``reg_ack`` falls after this edge
6                 0            x              x             x              0            ``reg_ack`` low, the next access may start
================  ===========  =============  ============  =============  ===========  ==============================

Register map
------------

The registers live in the ``mesh_clk`` domain and only ``mesh_rst_n`` resets
them. Unused bits read 0. Counters are 16 bits and saturate. A write of any value
to a counter (RC) clears it, and a read leaves it unchanged. A clear and an event
in the same cycle leave the counter at the number of events in that cycle.

====  ======================  ======  ==========  ==============================
Addr  Name                    Access  Reset       Fields
====  ======================  ======  ==========  ==============================
0x00  ``CONTROL``             RW      0x00000FFF  [0] ``predict_en``, [1] ``train_en``, [2] ``ecc_correct_en``, [3] ``parity_en``, [11:4] ``bank_predict_en``
0x01  ``THRESHOLD``           RW      0x00000002  [1:0] confidence threshold
0x02  ``STATUS``              RO                  [0] ``init_busy``, [13:8] request entries in use, [21:16] forward entries in use, [27:24] epoch
0x03  ``PARITY_ERRORS``       RC      0           [15:0] lookups that found a parity error
0x04  ``FILL_CORRECTED``      RC      0           [15:0] fill staging words corrected
0x05  ``FILL_UNCORRECTABLE``  RC      0           [15:0] fill staging words uncorrectable
0x06  ``FWD_CORRECTED``       RC      0           [15:0] forward staging words corrected
0x07  ``FWD_UNCORRECTABLE``   RC      0           [15:0] forward staging words uncorrectable
0x08  ``DROPPED_UPDATES``     RC      0           [15:0] table updates dropped for a full training FIFO or update queue
0x09  ``NACKS``               RC      0           [15:0] ``NACK`` received for our predicted requests
====  ======================  ======  ==========  ==============================

A write to ``STATUS`` or any access to 0x0A to 0xFF is acknowledged with
``reg_error`` = 1 and changes nothing, and a read there returns 0.

Bank prediction enables
-----------------------

``CONTROL[11:4]`` (``bank_predict_en``) holds one prediction enable for each
owner-table bank, bit 4 for bank 0 up to bit 11 for bank 7. A lookup predicts
only when both ``predict_en`` and the enable of its own bank are 1, so
``predict_en`` stays the enable of the whole table. A lookup whose bank enable is
0 is handled as a lookup without a confident hit: its request goes to home as
``HOME_REQ``, with no ``PRED_REQ`` and no ``NOTICE``. Everything else about the
lookup is unchanged. Its bank is still read, a parity error in the row is still
counted in ``PARITY_ERRORS``, and the row is still trained while ``train_en`` is
1, so that a bank that is enabled again predicts from current entries.

Software that sees parity errors gathered in one bank can clear that bank's bit
and leave the other seven predicting. For example, a write of 0x00000F7F to
``CONTROL`` turns prediction off for bank 3 alone and leaves the other fields at
their reset values.

Like every register, the field is reset by ``mesh_rst_n``, to 0xFF, so that
``CONTROL`` reads 0x00000FFF after a mesh reset. ``reg_rst_n`` or
``mesh_cold_rst_n`` asserted alone leaves it unchanged. A read returns the
value last written, or the reset value.

When a write takes effect
-------------------------

An access is performed in one ``mesh_clk`` cycle, the landing cycle, and a
written register holds its new value from the rising edge that ends that cycle
(edge *W*). The landing cycle is the first cycle in which the request
synchronizer shows the request. It begins at the second rising edge of
``mesh_clk`` after the ``reg_clk`` edge at which the port starts the access
(the first edge at which the armed, idle port samples ``reg_req`` high), so
*W* is the third such edge. In silicon the synchronizer can add one cycle. In a
simulation whose clock edges never coincide the count is exact.

A lookup takes ``predict_en``, ``bank_predict_en``, ``parity_en`` and
``THRESHOLD`` as they are in its L3 cycle. A ``LOCAL_READ`` sampled at edge *s*,
with nothing ahead of it in the ``req_in`` buffer and the lookup not stalled, is
in L0 from edge *s* to *s*\ +1 and in L3 from edge *s*\ +3 to *s*\ +4. For a
write that lands at edge *W*:

=================================  ===========================  ==============================
Lookup's L3 cycle                  ``LOCAL_READ`` sampled at    Values used
=================================  ===========================  ==============================
ends at edge *W* - 1 or earlier    *W* - 5 or earlier           old
the landing cycle, *W* - 1 to *W*  *W* - 4                      old
begins at edge *W*                 *W* - 3                      new
begins at edge *W* + 1 or later    *W* - 2 or later             new
=================================  ===========================  ==============================

A lookup that waits in the ``req_in`` buffer or in L0 reaches L3 later than the
table shows, and takes the values of its actual L3 cycle.


Resets at the pins
==================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Mesh ports
     - Register port and registers
   * - ``mesh_rst_n`` alone
     - ``out_valid`` and ``in_credit`` low, send counters 0, flits offered
       during the reset ignored, every transaction in flight abandoned. After
       release the epoch advances by one, credits return from edge *r*\ +33
       and the table initializes for 256 cycles (``STATUS.init_busy`` = 1),
       during which lookups go home and nothing trains.
     - Registers and counters take their reset values. ``reg_ack`` does not
       rise while the mesh domain is in reset, that is from the assertion of
       ``mesh_rst_n`` until the second ``reg_clk`` edge at which the port
       samples it high. One that is already high falls when ``reg_req``
       falls, and its access is not performed again. An access pending at the
       reset is performed after release, on the reset values, and only then
       acknowledged. An access whose acknowledge the reset cut off is
       performed again, which is harmless because reads have no side effects
       and writes are idempotent.
   * - ``reg_rst_n`` alone
     - unaffected
     - ``reg_ack``, ``reg_error`` and ``reg_rdata`` go to 0. An access in flight
       is performed once or not at all, with its own address and data. A request
       left high is not replayed.
   * - ``mesh_cold_rst_n``
     - no effect of its own, other than the epoch in ``txn[9:6]``
     - clears ``STATUS.epoch``. A cold reset seen at any time during a mesh
       reset also cancels the advance at that mesh release. Released together
       with ``mesh_rst_n`` or after it, the epoch reads 0 after power-up and one
       more (modulo 16) after each later mesh reset.

``mesh_cold_rst_n`` is asserted only together with ``mesh_rst_n``, at power-up
and after scan test. Asserted alone it clears the epoch and nothing else, which
is not supported with transactions in flight. ``mesh_rst_n`` must be common to
every agent, cluster, home and router that share transactions, and its pulses
must be spaced so that fewer than 16 occur within the longest time a response can
take.


Home agents
===========

The agent relies on these rules of the home agents, and a testbench's home model
must keep them:

* Home keys a transaction by (agent, line) and serves one transaction per line
  at a time, from the ``HOME_REQ`` until its ``COMP``. Requests, notices and
  completions for other lines never wait behind it.
* A ``NOTICE`` records its agent as the coming owner of the line. A later
  ``HOME_REQ`` from that agent for the line cancels it as the coming owner,
  because its direct request has failed.
* A ``HOME_REQ`` with the reissue bit set is a reissue of an earlier request of
  that agent for that line, and not a new request.
* A forward that an agent answered with ``NACK`` is never sent to that agent
  again for the same request. Home serves the request from memory or from the
  real owner.
* Home has at most one forward per line outstanding to an agent, and it never
  forwards a request to its own requester.
* A request has at most one answer outstanding, a line or a ``NACK``, and gets
  at most one line in all. A line from memory carries ``from_cache`` = 0.

The mesh keeps point-to-point order within each class between one agent and one
home, so home sees an agent's ``NOTICE`` and ``COMP`` for a line in the order the
agent sent them. ``HOME_REQ`` travels on another channel and may arrive before or
after them. The agent sends the ``COMP`` of a request on ``rsp_out`` before the
``NOTICE`` of its next request for the same line, so home, which matches by
(agent, line), needs no generation count beside the transaction ID.


Pin order
=========

North edge, west to east. Within a channel the order is valid, flit bits from
bit 0 up, then credit (bit 0 first where there are two).

===========  ===============================  =====  ====
Pins         Group                            Count  Half
===========  ===============================  =====  ====
0 to 129     ``req`` in                       130    west
130 to 259   ``req`` out                      130    west
260 to 389   ``snp`` in                       130    west
390 to 520   ``snp`` out                      131    west
521 to 586   ``rsp`` in                       66     west
587 to 652   ``rsp`` out                      66     west
653 to 657   ``mesh_agent_id[0]`` to ``[4]``  5      west
658 to 979   ``dat`` in                       322    east
980 to 1302  ``dat`` out                      323    east
===========  ===============================  =====  ====

For example, pin 0 is ``mesh_req_in_valid``, pin 1 is ``mesh_req_in_flit[0]``
and pin 129 is ``mesh_req_in_credit``.

South edge, west to east:

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Pins
     - Group
     - Count
   * - 0 to 3
     - ``mesh_rst_n``, ``mesh_cold_rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
   * - 4 to 47
     - ``reg_req``, ``reg_write``, ``reg_addr[0..7]``, ``reg_wdata[0..31]``,
       ``reg_ack``, ``reg_error``
     - 44
   * - 48
     - ``mesh_clk``
     - 1
   * - 49 to 80
     - ``reg_rdata[0..31]``
     - 32
   * - 81 to 114
     - ``scan_en``, ``test_mode``, ``scan_in[0..15]``, ``scan_out[0..15]``
     - 34

``mesh_clk`` lies in the middle of the gap in the bank row, at the x of the
clock tree's root, on M7. It is at least 0.16 um wide and at least 0.136 um
clear of its neighbours. Both clock pins are clock pins (``USE CLOCK``) in the
abstract.


Collisions and ordering
=======================

Each row gives the outcome where two requests can meet on one address or
resource, or says that the order is free. Design review findings are named where
a row covers one.

One line, lookup and forward
----------------------------

A ``HOME_FWD`` for line X sampled at edge 0, with the ``snp_in`` buffer empty, is
compared with the tracker and the lookups in the cycle from edge 2 to edge 3, and
the outcome takes effect one cycle later. The table gives the outcome by the
stage of a lookup for X in the compare cycle.

================  ==============================
Lookup stage      Outcome
================  ==============================
L0, L1, L2        Not compared. The forward goes to the forward tracker (unless an older entry holds it), and the lookup later allocates its own entry. The order of the ``SNOOP`` and the lookup's request is free.
L3                The forward goes along with the lookup. It is held in the new entry if the lookup is predicted, and otherwise enters the forward tracker (R3).
L4                Held in the entry being allocated if the lookup is predicted, otherwise to the forward tracker (R3).
L5, L6 and later  The entry exists. Held if it can hold a forward, otherwise to the forward tracker.
================  ==============================

An entry can hold a forward while its request is a predicted one that has had no
``NACK``, its slot is free, and its ``FILL`` beat 1 has not yet been taken by the
``dat_out`` sender. The held forward is released to the forward tracker once the
entry's ``COMP`` has been taken by the ``rsp_out`` sender, or at once on a
``NACK``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two ``LOCAL_READ`` to one line
     - Each gets its own entry and messages, nothing is merged, and the order of
       their completions is free.
   * - ``HOME_FWD`` matching several entries
     - Held by the lowest-numbered entry that can hold it.
   * - ``HOME_FWD`` matching a predicted entry whose ``FILL`` beat 1 has been
       taken
     - Forward tracker. Such an entry is about to free (R2).
   * - ``HOME_FWD`` matching a predicted entry that has both beats, before its
       ``FILL`` beat 1 is taken
     - Held, and released when the entry's ``COMP`` has been taken.
   * - ``HOME_FWD`` matching a PRED entry whose ``NACK`` arrives around the
       compare
     - Forward tracker, either at once or after being held for one cycle.
   * - ``HOME_FWD`` matching an entry in HOME
     - Forward tracker.
   * - a forward that went along with an L3 lookup, and a second ``HOME_FWD``
       for the same line compared while that lookup allocates
     - The first fills the new entry's slot if the lookup is predicted, and the
       second goes to the forward tracker (third review finding 7).
   * - second ``HOME_FWD`` for an entry whose slot is full
     - Forward tracker (second review case 2). Home keeps at most one forward per
       line outstanding to an agent, so this is not expected.
   * - ``NACK`` for a PRED entry that holds a forward
     - ``HOME_REQ`` reissued, the forward released at once, and the entry holds
       no more forwards (second review case 2).
   * - ``PRED_REQ`` for a line that has an entry here
     - Never compared. It goes to the forward tracker and the cluster's answer
       decides between ``DATA`` and ``NACK``.
   * - released held forward and forwards from ``snp_in`` for the forward
       tracker in one cycle
     - The released forward enters first. Released forwards enter one at a time
       in round-robin order (section Fair service), and forwards from ``snp_in``
       wait in their arrival order.
   * - ``SNOOP`` of a released held forward and the entry's ``FILL`` beat 1
     - Free, they use different channels. When the ``SNOOP`` reaches the cluster
       first, the cluster answers ``SNP_MISS`` and the requester gets ``NACK``
       and reissues through home.

One entry
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``DATA`` and ``NACK`` for one entry in different cycles
     - The first to arrive decides. After a ``NACK`` the entry reissues and takes
       the line that answers the reissue. After a ``DATA`` beat a ``NACK`` is
       dropped.
   * - ``DATA`` and ``NACK`` for one entry in the same cycle
     - Both are taken, because they come from different channels. The beat is
       staged, and the ``NACK`` makes the entry reissue ``HOME_REQ`` (and train
       and count as for any ``NACK`` in PRED). Home never sends two answers for
       one request, so this needs a fault elsewhere.
   * - two lines for one entry
     - The first beat 0 and the first beat 1 are taken. A repeated beat, or any
       beat after the entry has both, is dropped with its credit returned. The
       system sends at most one line per request.
   * - response with an old epoch (R6, second review case 5)
     - ``DATA`` or ``NACK`` is dropped and its credit returned. No fill line is
       taken, nothing trains and nothing is counted.
   * - response for a free entry or an entry number at or above
       ``TRACKER_DEPTH``
     - Dropped, credit returned.
   * - ``SNP_DATA`` or ``SNP_MISS`` for a free forward entry, or after the
       entry has its answer
     - Dropped, credit returned. The cluster answers each ``SNOOP`` once.
   * - ``NOTICE`` and ``COMP`` of one entry
     - They share one queue toward ``rsp_out``, and ``NOTICE`` always leaves
       first.
   * - ``NOTICE`` and ``PRED_REQ``, ``NOTICE`` and a reissued ``HOME_REQ``
     - Free, they use different channels.
   * - ``FILL`` beat 1 and ``COMP``
     - ``COMP`` is queued for ``rsp_out`` only after ``FILL`` beat 1 has been
       taken by the ``dat_out`` sender.

Owner table
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - updates and lookups to one set one or two cycles apart (R10)
     - Every read at L3 takes the newest copy of the row, so each update builds on
       the one before and no lookup predicts from a replaced row.
   * - two update requests in one cycle
     - The request tracker's always enters the training FIFO. The forward
       tracker's enters too when there is room for both, counting a place that
       the FIFO head frees in that cycle, and is otherwise dropped and counted.
   * - training FIFO full
     - Its head takes the next L1 slot, and a lookup at the ``req_in`` head
       waits that cycle. Otherwise lookups go first.
   * - update queue full when a new row is formed at L3
     - The row is dropped and counted in ``DROPPED_UPDATES``, unless the queue
       head is written in that cycle.
   * - update while ``train_en`` is clear or the table initializes
     - Dropped, not counted. An update takes ``train_en`` and the
       initialization flag as they are in the cycle its request enters the
       training FIFO. Updates to one row reach the table in the order in which
       they enter it. With nothing ahead of it, a ``NACK`` sampled at edge *s*
       enters in the cycle from *s*\ +2, and a first ``DATA`` or ``SNP_DATA``
       beat in the cycle from *s*\ +3 (one cycle later when a fill update meets
       a ``NACK`` update).
   * - lookup while the table initializes
     - A lookup whose bank read (L1) falls in the initialization reads no bank
       and goes home without a parity check. The flag is taken in that cycle,
       so a lookup that reads its bank in the first cycle after initialization
       is a normal one.
   * - table write and a lookup to one bank
     - The lookup reads first, and the write waits in the update queue.
   * - ``CONTROL`` or ``THRESHOLD`` written while lookups are in flight
     - A lookup's prediction uses the values held in its L3 cycle. A lookup in
       L3 in the landing cycle uses the old values, and one in L3 from edge
       *W* on uses the new ones (section When a write takes effect).
   * - ``bank_predict_en`` bit of a bank cleared while lookups of that bank are
       in flight
     - The same rule. A lookup that used the old value 1 may still send its
       ``PRED_REQ`` and ``NOTICE`` after the write has been acknowledged.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - request tracker full
     - The ``req_in`` head waits and its credit is withheld.
   * - forward tracker full
     - Forwards wait in a 3-entry forward queue, and once that is full every
       ``snp_in`` forward waits at the head with its credit withheld, also one
       that an entry would hold. The same happens while the forward tracker's
       two-place ``SNOOP`` slot is full, for example while the local class of
       ``snp_out`` has no credit, however many entries are free.
   * - fill lines exhausted (R11, second review case 6)
     - The beat waits in the dispatch register, and the ``dat_in`` head and
       every flit behind it wait with their credits withheld. Fills drain to
       the cluster on their own class, so a line always frees.
   * - staging buffer write queue full
     - The beat waits in the dispatch register and the ``dat_in`` head waits
       behind it.
   * - ``PRED_REQ`` and ``SNOOP`` on ``snp_out``, ``DATA`` and ``FILL`` on
       ``dat_out`` (R1, second review cases 1 and 6)
     - Round robin among the flits whose class has a credit. A snoop or fill is
       sent while the network class has none.
   * - staging buffer whose output queue is fully reserved while a read waits
     - Its flit goes ahead of the round robin on ``dat_out``, if its class has a
       credit.
   * - several sources on one output channel
     - Round robin among ready sources. Order between different channels is
       free.

Credits
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - both bits of ``snp_out_credit`` or ``dat_out_credit`` high in one cycle
     - One slot returned to each class.
   * - credit pulses on several channels in one cycle
     - Independent, each counted.
   * - initial announcement and a consumed flit due in one cycle
     - Queued, one pulse per cycle.
   * - flit offered in the first cycle after release (R5)
     - Not possible without a credit, and the first credit comes 32 cycles after
       release.
   * - release of the two ends up to 16 cycles apart, either order (second
       review case 3)
     - No pulse is lost.
   * - a pulse that would raise a send counter past 15
     - Interface violation, caught by an assertion (third review finding 4).

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - access during a mesh reset (R7)
     - ``reg_ack`` stays low, and the access is performed after release on the
       reset values.
   * - mesh reset after the access was performed but before ``reg_ack`` rose
     - Performed again after release, harmless, and acknowledged only then.
   * - mesh reset after ``reg_ack`` rose
     - Not performed again. The register holds its reset value after release.
   * - register port reset during an access (R7)
     - Performed once or not at all. The port returns to idle.
   * - access in the first cycle after either reset ends
     - Served, provided ``reg_req`` was low during the reset.
   * - access during table initialization
     - Served normally, ``STATUS.init_busy`` reads 1.
   * - counter cleared by a write while an event occurs
     - The counter holds the number of events of that cycle.


Fair service
============

Several entries of a tracker can wait for the same piece of hardware, such as
the staging buffer's read port or a message slot. Each such pick is a round
robin. It keeps the number of the entry it served last and serves the first
waiting entry after it, counting upward and wrapping from the highest entry to
entry 0. The stored number changes only when the pick is actually taken, so an
entry that waits is passed over by each other entry at most once. A tracker of
*N* entries therefore serves every waiting entry within *N* - 1 services of
others. In this section *N*\ :sub:`r` is ``TRACKER_DEPTH`` (24 as built, 24 to
48 accepted) and *N*\ :sub:`f` the 32 forward tracker entries.

Picks
-----

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Pick
     - An entry waits while
     - The pick is taken when
   * - forward ``NACK``
     - its snoop was answered ``SNP_MISS`` and its ``NACK`` has not yet entered
       the ``NACK`` slot
     - its ``NACK`` enters the ``NACK`` slot (2 places)
   * - forward data reader
     - both ``SNP_DATA`` beats are in the staging buffer's write queue and the
       reader has not loaded the line
     - the reader loads the entry, which then reads beat 0 and beat 1
   * - ``HOME_REQ``
     - its ``HOME_REQ`` has not entered the ``req_out`` slot: a new request
       that could not go straight into the slot, or a reissue after a ``NACK``
     - the scheduler puts its ``HOME_REQ`` into the slot (2 places)
   * - ``PRED_REQ``
     - its ``PRED_REQ`` has not entered the ``snp_out`` slot
     - the scheduler puts its ``PRED_REQ`` into the slot (2 places)
   * - fill reader
     - both ``DATA`` beats are in the fill staging buffer and the reader has
       not loaded the line
     - the reader loads the entry
   * - release
     - it holds a forward and has had a ``NACK``, or its ``COMP`` has been
       taken by the ``rsp_out`` sender
     - the forward enters the release slot (1 place)

The ``HOME_REQ`` and ``PRED_REQ`` picks keep one stored number each. When both
slots have room and entries wait for both, the scheduler serves the two kinds
in turn. A new request goes straight into its slot, ahead of the scheduler,
only while no entry waits for that slot. Otherwise it waits with the others, so
new requests at the full rate cannot keep an older one waiting.

Two picks do not serve waiting entries. The allocation of a free entry or fill
line takes the lowest free number, and any free one would do. A ``HOME_FWD``
that matches several entries that can hold it is held by the lowest-numbered of
them (section One line, lookup and forward). The forward is decided in the
cycle of that pick, and no entry waits on it, so it needs no bound. The time a
held forward stays held depends on its entry's request, which the agent does
not bound.

After ``mesh_rst_n`` every stored number is the highest entry, so entry 0 is
served first, and every transaction in flight is abandoned (section Resets at
the pins). A wait that a mesh reset cuts off is not measured. ``reg_rst_n``
and ``mesh_cold_rst_n`` do not touch the picks.

Bounds
------

The bounds hold under any traffic that the interface allows: forwards and
requests at the full rate, every response a ``NACK``, and credits withheld and
then returned in any pattern. At a ``TRACKER_DEPTH`` above 32 they hold only
while the two beats of each ``DATA`` line arrive back to back (section
Flits). Each bound is counted in ``mesh_clk`` edges,
from the start edge (not counted) to the end edge (counted). An edge at which
the end event's stream is closed is not counted. A stream is one credit stream
of an output channel, so ``snp_out`` and ``dat_out`` have one per class. It is
closed at edge *s* when the credit pulses for it that the agent sampled at
edges *r*\ +2 to *s* - 3 do not outnumber the flits on it that the mesh stop
sampled at edges *r* to *s* - 1, where *r* is the latest release of
``mesh_rst_n`` (section Credits). Those are exactly the edges at which no flit of the
stream could have been sampled.

Some start events are the credit pulse that returns a flit's slot on an input
channel. Apart from the slots announced after reset, the pulses on a channel
return slots in the order in which the flits were sampled, one pulse per flit,
so the *k*-th pulse after the announcement returns the slot of the *k*-th flit.
A flit leaves the receive buffer two edges before its pulse is sampled.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 14 12 12

   * - Pick
     - Start edge
     - End edge
     - Counted stream
     - Bound
     - At the built depth
   * - forward ``NACK``
     - ``SNP_MISS`` for the entry sampled on ``rsp_in``
     - its ``NACK`` sampled on ``rsp_out``
     - ``rsp_out``
     - 2\ *N*\ :sub:`f` + 8
     - 72
   * - forward data reader
     - credit pulse on ``dat_in`` for the entry's second accepted ``SNP_DATA``
       beat
     - its ``DATA`` beat 1 sampled on ``dat_out``
     - ``dat_out``, network
     - 10\ *N*\ :sub:`f` + 27
     - 347
   * - ``HOME_REQ``, reissue
     - ``NACK`` for the entry sampled on ``rsp_in`` (one that the entry takes)
     - the reissued ``HOME_REQ`` sampled on ``req_out``
     - ``req_out``
     - 2\ *N*\ :sub:`r` + 7
     - 55
   * - ``HOME_REQ``, new request
     - credit pulse on ``req_in`` for its ``LOCAL_READ``
     - its ``HOME_REQ`` sampled on ``req_out``
     - ``req_out``
     - 2\ *N*\ :sub:`r` + 9
     - 57
   * - ``PRED_REQ``
     - credit pulse on ``req_in`` for its ``LOCAL_READ``
     - its ``PRED_REQ`` sampled on ``snp_out``
     - ``snp_out``, network
     - 2\ *N*\ :sub:`r` + 9
     - 57
   * - fill reader
     - credit pulse on ``dat_in`` for the entry's second accepted ``DATA`` beat
     - its ``FILL`` beat 1 sampled on ``dat_out``
     - ``dat_out``, local
     - 12\ *N*\ :sub:`r` + 28
     - 316

At ``TRACKER_DEPTH`` 32 the request tracker's bounds are 71, 73, 73 and 412,
and at 48 they are 103, 105, 105 and 604.

The release pick is bounded in messages rather than cycles. A released forward
enters the forward tracker only when a forward entry is free, and entries free
when the cluster has answered, which the agent does not bound. From the start
edge, either the ``NACK`` for the holding entry sampled on ``rsp_in`` or the
holding entry's ``COMP`` sampled on ``rsp_out``, at most 2\ *N*\ :sub:`r` + 5
(53 as built) other ``SNOOP`` flits are sampled on ``snp_out`` before the
released forward's ``SNOOP``.

The bounds are limits for the worst case, not typical latencies. A lone new
request's ``HOME_REQ``, for example, is sampled five edges after the credit
pulse of its ``LOCAL_READ``.

Orders that stay free
---------------------

Apart from the bounds, the order in which different entries complete is free,
also for two requests or two forwards of one line. So is the order between
messages on different channels, for example a ``NACK`` to one requester and a
``DATA`` line to another, or a ``SNOOP`` and a ``PRED_REQ``. The orders that the
sections Collisions and ordering and Responses fix stay as they are.

Transaction ID reuse
--------------------

The agent keys a forward by its own forward entry, never by the requester's
agent and transaction ID, and it keeps nothing of a forward once the last
answer has been taken by the sender. A requester may therefore send this agent
a new ``PRED_REQ``, or have home send a ``HOME_FWD``, with the same agent and
``txn`` (``req_agent`` and ``req_txn`` for a ``HOME_FWD``) as soon as it has
sampled the last answer of the earlier forward from this agent: its ``NACK`` on
``rsp_out`` or its ``DATA`` beat 1 on ``dat_out``. Before that the agent would
serve both, but their answers carry the same ``dst`` and ``txn`` and cannot be
told apart, so the interface does not allow it. The agent's own transaction IDs
are reused when their entry frees, after its ``COMP`` has been taken by the
``rsp_out`` sender, and carry the epoch across resets.
