==========================
Inveruno-CFA specification
==========================

Inveruno-CFA is the coherent forwarding agent at one mesh stop of the compute
chiplet. There are eight on each chiplet and 32 in the package. For every read
from its local cluster the agent guesses which agent owns the line and sends the
request straight there, with a notice to the line's home, so that a correct guess
saves the hop through home. A wrong or missing guess goes to home as usual. The
agent also serves the forwards that other agents and homes send to it: it snoops
its own cluster and returns the line straight to the requester.

The block is one flat level, ``inveruno_cfa``, closed on ASAP7 for the
long-life automotive grade at 900 MHz and, from release 1.5, at a 1.0 GHz
speed grade (section Speed grade). It has about 50,000 cells and 12 SRAM macros. Ports,
flit formats, credits, the register map and every ordering rule seen at the pins
are in the interface specification. This document covers the inside.


Parameters
==========

=======================  =====================  ==============================
Name                     Value                  Note
=======================  =====================  ==============================
``TRACKER_DEPTH``        24                     request tracker entries, 24 to 48 accepted
forward tracker entries  32                     entry *i* owns forward staging line *i*
fill lines               32                     fill staging lines, taken at the first beat of a fill
agents                   32                     5-bit agent ID, this stop's ID on ``mesh_agent_id``
line address             40 bits                46-bit physical address, 64-byte lines
transaction ID           10 bits                our own IDs are {epoch[3:0], entry[5:0]}
epoch                    4 bits                 see Reset
receive buffers          5 flits, 6 on ``dat``  see Budgets
=======================  =====================  ==============================

Cell counts are estimates. ``TRACKER_DEPTH`` moves them most, and the number of
outstanding misses scales with it, because a fill line is taken only when data
arrives. The plan started at 32. With the throughput queues and the ordered
response queue in, synthesis gives 55,124 cells at 32 and 51,206 at 24, so the
default is 24, the accepted depth nearest the planned 50,000 cells.


Units
=====

Every unit runs on ``mesh_clk`` except ``cfa_reg_port``. State sizes are first
estimates in flops, before scan and before synthesis merges anything.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Module
     - Function
     - State
   * - ``cfa_chan_rx`` (x4)
     - input register at the pin, receive buffer, credit return
     - 5 flits on ``req``, ``snp``, ``rsp`` and 6 on ``dat``, about 3,500 flops
   * - ``cfa_chan_tx`` (x4)
     - round-robin output arbiter, credit counters (two on ``snp`` and ``dat``),
       output register at the pin
     - output registers, 640 flops, and 4-bit counters
   * - ``cfa_lookup``
     - hash, bank read, tag compare, prediction, training path
     - stages L0 to L3, about 400 flops, and a 4-entry training FIFO
   * - ``cfa_owner_table``
     - eight banks with parity, bank port arbiter, initialization counter
     - 8 x ``fakeram_256x64`` (256 sets of two 32-bit ways)
   * - ``cfa_update_queue``
     - order of the rows waiting to be written
     - head and tail pointers over the write line buffer
   * - ``cfa_write_line_buffer``
     - rows queued for their bank, which answer lookups to sets still being written
     - 8 rows with bank, set and a written flag, about 600 flops
   * - ``cfa_req_tracker``
     - outstanding local requests, forward intake and CAM, NACK reissue, held
       forwards
     - ``TRACKER_DEPTH`` entries of about 90 bits, 2,200 flops at depth 24, and
       a 3-entry forward queue
   * - ``cfa_fwd_tracker``
     - direct and home-routed forwards, local snoop, data return, NACK
     - 32 entries of about 60 bits, 1,900 flops
   * - ``cfa_stage_buffer`` (x2)
     - fill and forward line staging, SEC-DED encode on write and correct on read
     - ``fakeram7_64x256`` and ``fakeram7_64x21`` each, an 8-beat write queue
       and an 8-beat output queue, about 4,900 flops
   * - ``cfa_secded_enc``, ``cfa_secded_dec``
     - the two codes of a staging word
     - none
   * - ``cfa_reg_port``
     - handshake on ``reg_clk``
     - about 80 flops, in the ``reg_clk`` scan chain
   * - ``cfa_regs``
     - registers and error counters on ``mesh_clk``
     - about 200 flops
   * - ``cfa_sram_256x64``, ``cfa_sram_64x256``, ``cfa_sram_64x21``
     - macro wrappers
     - none
   * - ``cfa_clock_gate``, ``cfa_sync``, ``cfa_reset_sync``
     - ICG, two-flop synchronizer, reset synchronizer
     - none

``cfa_pkg`` holds widths, opcodes, field positions, hashes and parameters.


Message flows
=============

The examples use four agents: A is this agent, O the owner of line X, H the home
of X, and C a remote requester. The channel of every message is in the interface
specification.

Predicted hit
-------------

#. A's cluster sends ``LOCAL_READ`` X on ``req_in``.
#. The lookup finds a confident way for X naming O. Entry *e* is allocated in
   state PRED. A sends ``PRED_REQ`` to O on ``snp_out`` (network class) and
   ``NOTICE`` to H on ``rsp_out``, both with transaction ID {epoch, *e*}.
#. O's forward tracker snoops O's cluster, receives the line and sends two
   ``DATA`` flits to A with ``from_cache`` set. O trains its own table with A as
   the new owner.
#. A writes both beats into a fill line, reads them out corrected and sends two
   ``FILL`` flits to its cluster on ``dat_out`` (local class). The first beat
   trains A's table towards O as it arrives.
#. After the second ``FILL`` has been taken by the ``dat_out`` sender, A sends
   ``COMP`` to H, and the entry frees once ``COMP`` has been taken.

Miss
----

A lookup that does not predict allocates an entry in state HOME and sends
``HOME_REQ`` to H on ``req_out``. H supplies the line from memory (``DATA`` with
``src`` = H and ``from_cache`` clear, which never trains) or forwards the request
to the owner with ``HOME_FWD``, and the owner sends ``DATA`` to A with
``from_cache`` set. The fill, ``FILL`` and ``COMP`` then follow as for a hit.

NACK and reissue
----------------

If O's cluster no longer holds X, O's forward tracker answers A's ``PRED_REQ``
with ``NACK``. A's entry lowers the confidence of the way that predicted O, counts
the NACK, sends ``HOME_REQ`` to H with the same transaction ID and the reissue
bit set, and moves to HOME. H takes the reissue as the end of A's direct request
and no longer counts A as the coming owner of X. From here it is a miss. A
``NACK`` that reaches an entry in HOME state (a home-routed forward that the
target could not serve) also sends ``HOME_REQ`` again with the reissue bit,
without training or counting. H then serves it from memory or from the real
owner, never from the agent that refused it.

Direct forward
--------------

C sends ``PRED_REQ`` X to A. It goes from the head of ``snp_in`` to a free
forward tracker entry *i*, without any compare. A sends ``SNOOP`` with
transaction ID *i* to its own cluster on ``snp_out`` (local class). The cluster
answers with two ``SNP_DATA`` beats, which are written into forward line *i*, or
with ``SNP_MISS``. On data A sends two ``DATA`` flits to C (``dst`` = C, C's
transaction ID, ``src`` = A, ``from_cache`` set). The first ``SNP_DATA`` beat
trains A's table with C as the owner as it arrives. On a miss A sends ``NACK`` to
C. The entry frees once the sender has taken its ``DATA`` beat 1 or its
``NACK``.

Home-routed forward held and released
-------------------------------------

A has entry *e* in PRED for X and has sent ``NOTICE`` to H. C's ``HOME_REQ`` for
X reaches H, which takes A to be the coming owner and sends A a ``HOME_FWD`` for
X with ``req_agent`` = C. A compares it with every tracker entry, finds *e*, and
keeps C's agent and transaction ID in *e*'s forward slot. When O's data arrives,
A fills its cluster, sends ``COMP`` to H and, once ``COMP`` has been taken,
releases the forward to its forward tracker. That snoops A's cluster, which now
holds X, and sends the line to C as for a direct forward. The ``SNOOP`` and the
last ``FILL`` use different channels, so the snoop can reach the cluster first.
The cluster then answers ``SNP_MISS``, C gets ``NACK`` and asks home again, which
costs a round trip and nothing else.

If O answers with ``NACK`` instead, the forward is released at once and *e* holds
no further forwards. The snoop then misses, C gets ``NACK`` and sends its
``HOME_REQ`` again. Holding a forward behind a failed prediction would deadlock
with A's own reissued request at H.


Lookup pipeline
===============

The pipeline takes one lookup per cycle while the request tracker has a free
entry for it and the training FIFO is not full. It never stalls after L0. A
``LOCAL_READ`` captured at edge 0 leaves on the pins after edge 6, seven cycles
port to port, when the output channel has credit and no other message competes.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Stage
     - Work
     - Placement
   * - L0
     - ``req_in`` input register, head of the receive buffer, bank, set and tag
       hashes, L1 slot given to the lookup or to the training FIFO head
     - north pins
   * - L1
     - bank, set, tag and address registered, bank port arbitration, compare
       with the eight write line buffer entries and copy of the newest match
     - logic channel of the bank pair
   * - L2
     - SRAM read, the row of the bank read selected and registered, compare with
       the rows formed at L3 in this cycle and in the last one
     - bank and logic channel
   * - L3
     - newest copy of the row chosen, parity, two-way tag compare, decision
       registered (an update forms its new row here instead)
     - logic channel
   * - L4
     - entry allocated, forward compare with the new entry, message built and
       placed in its output slot
     - request tracker
   * - L5
     - the sender picks among its sources, takes the credit and loads its
       output register
     - request tracker
   * - L6
     - output register drives the pins
     - north pins

The full 40-bit address of L1 to L4 is kept in registers beside the request
tracker, and only the bank, set and tag go south to the banks. That keeps the
forward compare against L3 and L4 local to the tracker. The L0 acceptance
condition counts the lookups in L1 to L4 against the free entries, so that L4
always finds one.

Forward intake
--------------

A forward is captured by the ``snp_in`` input register at edge 0 and is at the
head of the receive buffer during the next cycle. From the head it is taken into
the intake register F0, and one cycle later into F1. In the F1 cycle the address
of a ``HOME_FWD`` is compared, from that register, with every tracker entry, with
the lookup allocating in L4 and with the lookup in L3, and the outcome is
registered. In the next cycle (F2) the first rule that
applies decides:

#. A matching entry that can hold a forward holds it, the lowest-numbered one
   first. An entry can hold while its request is a predicted one that has had
   no ``NACK``, its slot is free, and its ``FILL`` beat 1 has not been taken by
   the ``dat_out`` sender. The state in the F2 cycle counts, and the lookup that
   was allocating at the compare is an entry by then.
#. If the L3 lookup matched, the forward has travelled with it to L4, where that
   lookup is now allocating. The new entry holds the forward if the lookup is
   predicted.
#. Otherwise the forward enters the forward queue toward the forward tracker.
   That covers entries in HOME, entries whose ``FILL`` beat 1 has been taken,
   and entries whose slot is full.

A ``PRED_REQ`` takes the same path without a compare and enters the forward
queue. Because an entry stops holding once its ``FILL`` beat 1 has gone, no
forward is ever written into an entry that frees (R2). A forward that travels with
an L3 lookup fills the new entry's slot, so a second forward compared while that
lookup allocates finds the slot full and goes to the forward queue.

The forward queue has three entries, and while its two-place ``SNOOP`` slot has
room the forward tracker takes one forward per cycle from it or from the
released held forwards. A released forward goes
first, one at a time by entry number, and the queue keeps arrival order. F0 and
F1 advance only while the queue has room for the forwards in F1 and F2, so F2
never waits, and a forward travelling with an L3 lookup always meets it at L4.
A forward that waits in F1 is compared again in every cycle, and only the
compare of the cycle in which it advances counts. While the queue is full the
``snp_in`` head waits with its credit withheld. Lookups in L0 to L2 at the
compare are not compared. They allocate their entries after the forward has been
decided, so the order of the two is free.


Owner table
===========

The table is a hint. A wrong entry costs a ``NACK`` round trip and never
correctness, so the table drops updates when its queues are full, and it needs
no error correction.

Entry and row
-------------

======  ==========  ==============================
Bits    Field       Meaning
======  ==========  ==============================
[31:8]  tag         folded from the line address
[7:3]   owner       predicted owner's agent ID
[2:1]   confidence  0 means empty
[0]     parity      even, the XOR of all 32 bits is 0
======  ==========  ==============================

A row holds way 0 in [31:0] and way 1 in [63:32], so every write is a full
64-bit row.

Hashes
------

For a 40-bit line address ``a``::

   bank[2:0] = a[2:0]   ^ a[13:11] ^ a[24:22] ^ a[35:33]
   set[7:0]  = a[10:3]  ^ a[21:14] ^ a[32:25] ^ {4'b0, a[39:36]}
   tag[23:0] = a[34:11] ^ {19'b0, a[39:35]}

For example ``a`` = 0x00_0000_0808 gives bank 1, set 0x01 and tag 0x000001.
The home hash is part of the message formats in the interface specification.

Prediction
----------

A way hits when its confidence is not 0 and its tag matches. Way 0 wins when
both hit. A parity error is odd parity on either way of the row while
``parity_en`` is set. It is counted once per lookup in ``PARITY_ERRORS`` and the
request goes home. The lookup predicts when all of these hold:

* a way hits and the row has no parity error,
* ``predict_en`` and the enable of the lookup's bank in ``CONTROL[11:4]`` are
  set, and the hit way's confidence is at least ``THRESHOLD``,
* the hit way's owner is not this agent,
* the table is not initializing.

Training
--------

Three events train the table. Each becomes an update request (kind, line
address, agent S) that enters the training FIFO a fixed number of cycles after
the event is sampled at the pins (the interface specification gives them,
section Collisions and ordering), and updates to one row reach the table in the
order in which they enter it:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - Source
     - New row
   * - ``FILL_TRAIN``
     - the first beat of a ``DATA`` fill for our request, with ``from_cache``
       set and ``src`` not this agent, S = ``src``
     - see below
   * - ``SERVED``
     - the first ``SNP_DATA`` beat of a forward, whose line goes to requester
       R, S = R
     - see below
   * - ``NACK_TRAIN``
     - a ``NACK`` for our predicted request, when it arrives
     - the way whose tag matches loses one confidence (0 empties it), and
       without a match nothing is written

A way matches an update only when its confidence is not 0, as for a lookup, so
an emptied way is only ever a victim. For ``FILL_TRAIN`` and ``SERVED``, a way
whose tag matches and whose owner is S gains one confidence, up to 3. A matching way with another owner takes owner S
and confidence 1. Without a match the victim is the way with the lower
confidence (empty counts as 0, way 0 on a tie), which gets the tag, owner S and
confidence 1. Both ways of the new row get fresh parity. While ``parity_en`` is
set, an update treats a way of the bank row with bad parity as empty: it can be
the victim, and if it is not, it is written back as zero. Such a read is not
counted in ``PARITY_ERRORS``, which counts lookups only. While ``parity_en`` is
clear, the ways are taken as read and the untouched way gets fresh parity.

The request tracker raises one update per cycle. When a ``NACK`` update and a
fill update fall in the same cycle, the fill update follows one cycle later and
``dat_in`` waits for that cycle.

With the default threshold of 2 a line is predicted after two fills from one
owner. Fills from memory never train, so a line that lives in memory is never
predicted to belong to its home.

Update path
-----------

Update requests from the request tracker and the forward tracker enter a 4-entry
training FIFO, the request tracker's first when both arrive in one cycle. The
FIFO head re-reads its row through L1 to L3 in a cycle that no lookup uses. When
the FIFO is full, its head takes the L1 slot ahead of the lookup at the
``req_in`` head, which waits that cycle, and the place it frees is written in
the same cycle. One request therefore always fits, and only the forward
tracker's, arriving together with the request tracker's, can find no room. It is
then dropped and counted in ``DROPPED_UPDATES``.
Every row that training builds at L3 is placed in the write line buffer, which
has eight entries, each holding the bank, the set, the 64-bit row and a flag that
is set once the row is in its bank. The update queue keeps no rows of its own. It
is a pair of pointers over the buffer, which is filled and written in ring order,
so a new row always takes the oldest written entry and the queue head is the
oldest unwritten one. The row at the head is written to its bank in any cycle in
which that bank has no read, and the entry then stays in the buffer until it is
reused. When all eight entries are unwritten the queue is full, and a new row is
dropped and counted in ``DROPPED_UPDATES``, unless the head is written in that
same cycle and its entry is taken at once. A later update to the same set gets an
entry of its own rather than changing the earlier one, so one set can have
several entries.

At L1 every lookup and re-read compares its bank and set with all eight entries
and copies the newest match into the pipeline. A row formed at L3 for the same
set while the read is in L1 or L2 is newer still and replaces that copy at L3.
The bank row is used only when none of these matched, and a row taken from the buffer is not checked for parity, because it
was built with fresh parity on both ways. Without this choice, an update that
reads a row two cycles after another update read it would write the older way
back (design review R10).

The write line buffer is the one of Section 3.2 of the paper on an STT-RAM based
L1 instruction cache with selective way access and a write line buffer, applied
to table rows. It answers reads of a row whose write is pending, so the reader
never waits for the write. The plan first put rows into the buffer only after
their write, behind a separate 8-row queue. A bank write is readable in the next
cycle, so that buffer never changed a result, and a lookup that ignored it gave
the same answers. Holding the pending rows in the buffer itself removes the
queue's own row storage (about 680 flip-flops).

Updates are dropped without counting while ``train_en`` is clear or while the
table initializes, as both are in the cycle in which the request enters the
training FIFO. Back-to-back lookups leave no cycle for re-reads until the
FIFO fills, and from then on each update takes one cycle from the burst.

Initialization
--------------

After every release of the mesh reset the table writes zero rows into sets 0 to
255 of all eight banks at once, which takes 256 cycles. ``STATUS.init_busy`` is
set meanwhile, and updates are dropped. Lookups are still taken but read no
bank. A lookup whose bank read (L1) falls in the initialization goes home without
a parity check, because the flag is taken in that cycle, and a lookup in L1 in
the first cycle after initialization reads its bank as usual. This keeps power-up and scan patterns from predicting from
garbage or counting false parity errors.


Trackers
========

Request tracker
---------------

=====  ==============================
State  Meaning
=====  ==============================
FREE   unused
PRED   ``PRED_REQ`` sent, waiting for ``DATA`` or ``NACK``
HOME   ``HOME_REQ`` sent, waiting for ``DATA`` (or a ``NACK`` from a forward target)
FILL   both beats received, line being sent to the cluster, ``COMP`` to follow
=====  ==============================

An entry holds the line address, state, predicted owner, the cluster's
transaction ID, a fill line number, two beat-received bits, a ``NOTICE``-sent
bit, a reissue bit and a forward slot (valid, ``req_agent``, ``req_txn``). A
predicted entry can hold a forward from its allocation until its ``FILL`` beat 1
has been taken by the ``dat_out`` sender, as long as no ``NACK`` has come.

A ``NACK`` for an entry that has no beat of its line yet, in PRED or in HOME,
sets the reissue bit and queues ``HOME_REQ`` with the same transaction ID, and
every later ``HOME_REQ`` of the entry carries the bit. In PRED the entry also
releases its held forward at once, trains the predicting way down and counts the
``NACK``, and it holds no more forwards.

``dat_in`` flits pass one dispatch register behind the receive buffer before
either tracker takes them. The register takes the next head in the cycle it
empties, so it adds a cycle to a line but none to the credit loop. The first
``DATA`` beat for an entry takes a fill line from the free list, and the second
uses the same line. When no fill line is free, the beat waits in the dispatch
register and the ``dat_in`` head waits behind it with its credit withheld. The
beats of a line arrive back to back on ``dat_in``, so a line that has its first
beat gets the second next. Fill lines drain only to the cluster, on their own
credit class, and the cluster accepts fills unconditionally. The wait therefore
always ends, and this is what lets ``TRACKER_DEPTH`` above 32 add outstanding misses.
The entry takes beats in any order, but if beats of different lines interleave
at a depth above 32, every fill line can hold one beat while the next first beat
waits at the head in front of the second beats, and ``dat_in`` stops.

Once both beats are in, the fill reader reads beat 0 and then beat 1 of the line
and the entry sends them as ``FILL`` flits. The fill line is free once beat 1 has
been read. Once the ``dat_out`` sender has taken ``FILL`` beat 1 the entry queues
``COMP``. ``NOTICE`` and ``COMP`` leave in the order they were made, a ``COMP``
made in the same cycle as a ``NOTICE`` first, so an older ``COMP`` for a line is
never overtaken by a newer ``NOTICE`` for it. They wait in an ordered queue of
2 x ``TRACKER_DEPTH`` places, which is enough because every entry has at most
one ``NOTICE`` and one ``COMP`` waiting. A ``NOTICE`` may leave one or more
cycles after its ``PRED_REQ``. The entry frees when ``COMP`` has been taken by the
``rsp_out`` sender, or, when it holds a forward, once that forward has been
released toward the forward tracker.

Forward tracker
---------------

Each of the 32 entries owns forward staging line *i* and holds the line address,
the requester's agent and transaction ID, and its state (snoop to send, waiting,
data to send, ``NACK`` to send). The entry frees when the ``dat_out`` sender
has taken its ``DATA`` beat 1, or when the ``rsp_out`` sender has taken its
``NACK``. A full forward tracker fills the forward queue, and then the
``snp_in`` head waits with its credit withheld.


Staging buffers
===============

Each staging buffer pairs a ``fakeram7_64x256`` data macro with a
``fakeram7_64x21`` check macro, both addressed by {line[4:0], beat}. A flit's 256
data bits and its poison bit are stored as one word with 21 check bits, and every
word is corrected on the way out.

Port schedule
-------------

At 14.4 GB/s in each direction a buffer writes two flits and reads two flits
every four cycles, which is one access every cycle for a single-port macro. The
port is work-conserving. A queued write goes first unless a read can be taken
and the last access was a write, so under load writes and reads alternate, and
neither side waits for a cycle that the other does not use. A run of beats for
one buffer is written at one per cycle while it has no reads.

Writes wait in an 8-beat write queue. A read of a word whose write is still
queued waits, so it never passes that write. A read reaches the 8-beat output
queue four cycles after it is taken (request register, macro read, syndrome,
correction), and it is taken only while the output queue has an entry free for
its result. When every entry of the output queue is reserved and a read is
waiting, the buffer's flit goes ahead of the round robin on ``dat_out``, so that
the other class cannot hold its port.

Check word
----------

=======  ==============================
Bits     Content
=======  ==============================
[8:0]    code A over {poison, data[127:0]}
[17:9]   code B over data[255:128]
[18]     poison as stored
[20:19]  spare, written 0 and never read
=======  ==============================

``data[255:0]`` is ``flit[319:64]`` of the ``dat`` flit and poison is
``flit[25]``.

Code
----

Both codes are extended Hamming codes with 8 check bits and an overall parity
bit. The data bits of code A are ``data[127:0]`` as bits 0 to 127 and poison as
bit 128 (N = 129). Code B has ``data[255:128]`` as bits 0 to 127 (N = 128).

* Data bit *k* sits at the *k*-th position, counting from 0, of the sequence
  1, 2, 3, ... with the powers of two removed. So bit 0 is at position 3, bit 1
  at 5, bit 2 at 6, bit 4 at 9. The last positions are 137 in code A and 136 in
  code B.
* Check bit *i* (*i* = 0 to 7) is the XOR of the data bits whose position has
  bit *i* set. It stands for position 2\ :sup:`i`.
* Check bit 8 is the XOR of all data bits and check bits 0 to 7.

Examples for code A: all zero gives 0x000. Only data bit 0 set gives 0x103. Only
data bit 127 (position 136) gives 0x188. Only poison (position 137) gives 0x089.
Code B with only ``data[128]`` set gives 0x103.

On read the syndrome *s* is the recomputed check bits 0 to 7 XOR the stored ones,
and *p* is the XOR of every stored bit of the code, data and check bits 0 to 8.

================================  ==============================
Syndrome                          Outcome
================================  ==============================
*s* = 0, *p* = 0                  clean
*p* = 1, *s* = 0                  check bit 8 flipped, corrected
*p* = 1, *s* a used position      the bit at position *s* flipped, corrected
*p* = 1, *s* not a used position  uncorrectable (*s* above 137 in A or 136 in B)
*p* = 0, *s* not 0                uncorrectable
================================  ==============================

A word counts once in its buffer's uncorrectable counter when either code is
uncorrectable, and otherwise once in its corrected counter when either code
corrected a bit. The output poison is the corrected poison OR uncorrectable.
With ``ecc_correct_en`` clear, data and poison leave as stored and errors are
still counted. Spare bits 20:19 are never read, so a flip there is neither seen
nor counted. Of the 277 stored bits of a word, a single flip of any of the other
275 is corrected and counted.


Reset and modes
===============

Each clock domain has its own reset, asserted asynchronously and released
through ``cfa_reset_sync`` (two flops). Flops behind it reset synchronously,
because ASAP7 scan flops have no reset pin. The synchronizer releases at the
second ``mesh_clk`` edge after the pin rises. ``mesh_cold_rst_n`` has a
synchronizer of its own on ``mesh_clk``.

===================  ==============================
Reset                Effect
===================  ==============================
``mesh_rst_n``       Empties both trackers, the training FIFO, the update queue, the write line buffer, the free lists of both staging buffers and the receive buffers. Send credit counters go to 0, and ``in_credit`` and ``out_valid`` fall as soon as the reset asserts and stay low. Registers return to their reset values. At release the epoch advances by one, each receiver waits 32 cycles and then announces its slots, and the table initializes for 256 cycles. Transactions in flight are abandoned, and their late responses are dropped by the epoch check.
``mesh_cold_rst_n``  Clears the epoch to 0 and nothing else. It is asserted with ``mesh_rst_n`` at power-up and after scan test. A cold reset seen at any time during a mesh reset cancels the epoch advance at that mesh release, because the two synchronizers can resolve a common release a cycle apart. Released together with ``mesh_rst_n`` or after it, the epoch reads 0 after power-up.
``reg_rst_n``        Resets only the request and acknowledge state of ``cfa_reg_port``. The address, data and direction registers keep their values, so an access that the mesh side has already seen completes with them. The port arms whenever it samples ``reg_req`` low, during the reset too, and starts an access only while armed, so a request whose access had already started is never replayed.
===================  ==============================

The staging and table macros are not reset. A staging word is read only after it
has been written, and the table is initialized.

=======  ===========  =============  ==============================
Mode     ``scan_en``  ``test_mode``  Behaviour
=======  ===========  =============  ==============================
func     0            0              normal operation, ``mesh_clk`` 1.111 ns or 1.000 ns by grade and ``reg_clk`` 10 ns
shift    1            1              both clocks at 10 ns, every chain shifts, clock gates are enabled through their test enable, reset synchronizers hold their resets released
capture  0            1              functional logic with the resets held released, so that a captured state is never cleared (not a separate timing mode)
=======  ===========  =============  ==============================


Clocking
========

``mesh_clk`` (1.111 ns, or 1.000 ns at the 1.0 GHz grade) clocks everything except ``cfa_reg_port``, which runs on
``reg_clk`` (10 ns). The two clocks are asynchronous. Register groups with an
enable are clock gated, through ``cfa_clock_gate`` (``ICGx1_ASAP7_75t_R``,
test enable on ``scan_en``) where the RTL gates explicitly and through clock
gates inferred in synthesis elsewhere. Each owner-table bank has a gate of
its own, opened by the bank's access, because the macro draws its clock
energy on every edge whatever its enable says (see Macro clocks under
Budgets). Clock nets above the last buffer level route only on M6 and M7.

The tree's levels are kept above the clock gates where the groups allow. A
gate with more flops than one leaf of the tree takes (24) gets a tree of its
own below it, and the tree builder then clocks the gate's pin early by that
tree's depth, which comes off the gate's enable. In release 1.0 the 37 gates
of 256 flops or more (staging entries, write data and the ``dat_in`` dispatch
register) had three or four buffer levels below them, and their pins were
clocked about 190 ps before their flops at ``SS_aged``. The clock-tree stage
therefore copies each such gate once for every cluster of up to 24 of its
flops, found by location, and places each copy at its cluster's centre. The
copies share the enable, so the enable net grows while its setup check moves
late. A copy's flops still spread over a median 36 um, more than one leaf's
20 um, so each copy keeps a root buffer and about three leaf buffers below it,
two levels, and its pin leads its flops by 34 to 57 ps at ``FF_aged`` (64 to
106 ps at ``SS_aged``). The 375 copies and those buffers take 330 um2, which
is why the outline grew in release 1.1 (see Outline). Clusters of one leaf
would save most of the buffers and a level.

The register port crosses in both directions with levels:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Crossing
   * - ``port_req``
     - reg to mesh
     - ``cfa_sync``
   * - ``port_write``, ``port_addr``, ``port_wdata``
     - reg to mesh
     - stable while ``port_req`` is high, not synchronized
   * - ``mesh_ack``
     - mesh to reg
     - ``cfa_sync``
   * - ``mesh_error``, ``mesh_rdata``
     - mesh to reg
     - stable while ``mesh_ack`` is high, not synchronized
   * - ``mesh_rst_n`` (pin)
     - to reg
     - ``cfa_reset_sync`` on ``reg_clk``, asserted with the pin

The unsynchronized buses are held for at least two cycles of the receiving clock
before the level that qualifies them arrives, so their paths get a maximum delay
of one ``mesh_clk`` period instead of being timed as synchronous paths.

The port must learn of a mesh reset no later than of an acknowledge sent before
it. Two separate two-flop synchronizers can deliver the acknowledge one
``reg_clk`` edge ahead of the reset, so the port takes the reset from the pin
instead, through a reset synchronizer that asserts with the pin and releases
two ``reg_clk`` edges after it. Two flops sample that output: ``reg_ack`` and a
one-bit copy register. ``port_req``, the result and ``busy`` decide on the
copy, and the port completes an access (drops ``port_req`` and loads the
result) when the copy shows no reset and the acknowledge is seen. ``reg_ack``
rises on exactly that condition with the synchronizer's output clear as well,
so it can only ever be held back, never rise alone, at the edge where the
reset asserts or releases. ``busy`` stays set until ``reg_ack`` has risen, and
while it is set with ``port_req`` and ``reg_ack`` low and the acknowledge gone,
the port raises ``port_req`` again, so an access whose completion the reset
held back is performed once more after the release. ``mesh_rdata`` and
``mesh_error`` are loaded only by an access and have no reset, so they stay
stable across the reset while the acknowledge crosses. A reset that asserts
inside the setup window of ``reg_ack`` or the copy can leave that flop
metastable. Both outcomes are allowed, and it settles well within the 5.5 ns
that ``reg_ack`` has before the host samples it, or the 10 ns before the copy
is read. The constraints bound the path from ``mesh_rst_n`` to the
synchronizer's set pins by one ``mesh_clk`` period. The timer does not follow
the set-to-output arc, so the short path from there to ``reg_ack`` is not
timed.

Scan is full scan in 16 chains. Chains never mix clocks. Chain 15 holds the
``reg_clk`` flops (61) and chains 0 to 14 share the ``mesh_clk`` flops evenly
(1,387 or 1,388 each). The reset synchronizers' flops are the only ones left
out. In RTL ``scan_out`` is tied to 0. The chains are first stitched by
location after global placement, and then again after the clock tree, clock
leaf by clock leaf, so that most links join two flops under one clock buffer
(see Hold repair below). A chain never ends on a synchronizer's first stage,
nor on a flop whose output reaches an output port through buffers and
inverters alone. The ``scan_out`` port hangs on the last flop's output net,
so in that case it shares a functional output's net, and the block's timing
model then loads that output with ``scan_out``'s load table. In the first
release 1.3 layout, ``reg_ack``'s flop ended chain 15, and the model gave
``reg_ack`` 467 ps from ``reg_clk`` where the path takes 296 ps.

SRAM clock
----------

The SRAMs hold their inputs 50 ps, where a flop needs about 10 ps, so the
macros are clocked ahead of the flops that feed them. The lead is at least
50 ps at ``FF_aged``, where hold counts. Its ceiling is set by the flops that
the macros feed: the macros' early clock to data (196 ps, 0.95 early) must
still cover their hold. That binds at ``SS_aged``, not at ``FF_aged``, because
the typical-only views keep their clock to data at every corner while the
tree is about 1.8 times slower at ``SS_aged``. On the first layout of run 039
a staging macro leading by 69 ps at ``FF_aged`` kept 25 ps of hold at
``SS_aged`` into a flop behind a gate copy, so the lead may reach about 69 +
25 / 1.8 = 83 ps at ``FF_aged``. The clock-tree stage fails when a macro's
lead leaves the window of 50 to 80 ps. The lead is
no guarantee for every path, because a register ahead of the mean arrival
launches earlier, so the SRAM inputs stay in hold repair.

The twelve macros come off the flop tree before it is built. A bank is
clocked through its own gate, so its gate's clock pin comes off in place of
the macro's, and the gate is placed at the bank's clock pin and sized up to
``ICGx8DC`` (the macro's clock pin takes 25 fF, on which ``ICGx1`` gave a 380
ps edge and ``ICGx5`` 70 ps). The eight gates and the four staging macros
then get a small balanced tree each (10 ps skew limit). Built as one tree,
the tree builder looked through the gates and padded the staging branch 35
ps behind the banks. Each tree's root buffer hangs on the latest net of the
flop tree within 40 um of its root that still gives the lead. Where even the
clock pin's own net gives too little, buffers go between the pin and the flop
tree's root until it does. In run 039 both trees hang on the net after the
root buffer, the banks are clocked 114.8 to 115.3 ps after the clock pin and
the staging macros 105.1 to 106.2 ps, 64.6 to 65.1 ps and 73.6 to 74.8 ps
ahead of the mean flop arrival of 179.9 ps. The gate's own delay is the
difference.

The gate's enable is the bank's ``ce``, a few gates from the L1 registers,
the update queue's head and the initialization flag. It must arrive ahead of
the gate's clock pin, which is clocked about 25 ps before the macro, against
the gate's setup instead of the macro's.

Earlier layouts hung each macro on the nearest net of the flop tree and moved
it up the tree until the lead was met, within 30 um of reach. Banks far from
an early net never got there: banks 4 to 7 were clocked 22 to 31 ps late in
run 024.

Hold repair
-----------

Hold is repaired at ``FF_aged`` with scan_en free, so that shift paths are
repaired too. The frozen design first needed 13,824 hold buffers (1,016
um2). By group, with the cause and the fix:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Group
     - Run 024
     - Run 035
     - Cause and fix
   * - scan links (QN to SI)
     - 11,815
     - 2,431
     - Chains stitched by location joined flops under different clock
       leaves, mostly different clock gates, up to 40 ps apart, with the 5%
       and aging derates on the clock paths that the two do not share. Within
       one leaf, clock to QN (35 to 40 ps at ``FF_aged``) covers the SI hold
       and the 8 ps uncertainty. The chains are now stitched leaf by leaf, and
       the buffers left are on the links between the 2,873 leaves.
   * - mesh inputs to their first register
     - 1,382
     - 934
     - The port budgets count from the mean flop arrival, and the channel
       input registers sit behind clock gates at the end of the tree, up to
       45 ps later, with the late derate (1.113) on their clock. The delay
       cells HB1xp67 to HB4xp67, which the dont-use list had barred with the
       small drives, are now free, so one delay cell does the work of several
       buffers. The registers stay within the sign-off's port register
       window around the mean arrival.
   * - SRAM inputs
     - 87
     - 0
     - The macros' own tree gives them their lead (see above).
   * - outputs
     - 1
     - 161
     - Output registers clocked before the mean arrival, against the output
       delay of 0 ps at the mean.
   * - other register inputs
     - 539
     - 1,290
     - Short paths between registers under different clock gates.
   * - total
     - 13,824 (1,016 um2)
     - 4,816 (303 um2)
     -

Each run counts the buffers named ``hold*`` after every repair, by the first
cell past them.


Floorplan
=========

Utilization is measured on the routed design: standard cells, taps and macros
over the core area, without fill. The outline is a rectangle of about 2:1.

.. code-block:: text

    north: req snp rsp in and out, agent ID (west half)    dat in, dat out (east half)
   +-----------------------------------------------------------------------------------+
   | channel registers and credits               | dat registers and credits           |
   | request tracker (CAM), L0, L4 to L6         | [fwd stage MY] ECC [fill stage R0]  |
   | forward tracker, output arbiters            |  data path, output queues           |
   | training FIFO, update queue, write line buffer, L1 to L3 above their banks        |
   | [B0 MY|ch|B1 R0]  [B2 MY|ch|B3 R0]   reg   [B4 MY|ch|B5 R0]  [B6 MY|ch|B7 R0]  |
   +-----------------------------------------------------------------------------------+
    south: clocks, resets, register port and scan in the middle gap

Macros
------

==================  ===================  =====  ============  ============
Instance            Macro                Count  Size (um)     Power for IR
==================  ===================  =====  ============  ============
owner-table bank    ``fakeram_256x64``   8      16.72 x 42.0  2.5 mW each
staging data        ``fakeram7_64x256``  2      33.25 x 46.8  4 mW each
staging check bits  ``fakeram7_64x21``   2      5.51 x 11.2   0.5 mW each
==================  ===================  =====  ============  ============

Every signal pin is on the macro's west side on M4 (the 11.2 um side of the
64x21), so macros are placed R0 or MY only. The eight banks sit on the south
edge in four pairs, MY on the west and R0 on the east of each pair, their pins
facing a 14 um channel between them. Two pairs take each half of the edge,
the outer ones on the west and east edges of the core (bank 7 ends 20 nm short
of the east edge, on its M4 track), and the middle gap of 40 um holds the
south pins, the register port and the root of the clock tree. The staging
buffers sit under the ``dat`` pins as a mirrored pair, forward MY and fill R0,
40 um apart with the encoders, decoders and both check macros between them.
The check macros stand back to back, their keep-outs touching (they overlap
by 2 nm), so that no row is left between them. The request tracker sits just
below the ``req`` and ``snp`` pins, so that the forward intake registers and
the compare stay close to the ``snp_in`` input register.

Lower-left corners in runs 033 and 035, in the die's coordinates (the core runs from
1.08, 1.08 to 298.62, 149.85 um):

==================================  ======  =========  =========
Macro                               Orient  x (um)     y (um)
==================================  ======  =========  =========
``u_lookup.u_table.u_bank0``        MY      1.080      1.104
``u_lookup.u_table.u_bank1``        R0      31.806     1.104
``u_lookup.u_table.u_bank2``        MY      82.404     1.104
``u_lookup.u_table.u_bank3``        R0      113.130    1.104
``u_lookup.u_table.u_bank4``        MY      169.830    1.104
``u_lookup.u_table.u_bank5``        R0      200.556    1.104
``u_lookup.u_table.u_bank6``        MY      251.154    1.104
``u_lookup.u_table.u_bank7``        R0      281.880    1.104
``u_fwd_stage.u_data``              MY      170.964    82.896
``u_fill_stage.u_data``             R0      244.242    82.896
``u_fwd_stage.u_check``             R0      219.996    100.752
``u_fill_stage.u_check``            MY      227.664    100.752
==================================  ======  =========  =========

Why the bank row spans the edge
-------------------------------

Until run 024 the four bank pairs stood side by side in the west two thirds of
the south edge, with the register port east of them. The placed picture of
that layout showed the south-east quarter, below the staging pair and east of
the banks, nearly empty, while the north-west was dense. Nothing in the data
flow pulls logic there: the lookup pipeline and the trackers hang on the
``req`` and ``snp`` pins in the north-west, and the data path on the ``dat``
pins and the staging macros in the north-east. The banks, on the other hand,
are reached by the lookup's L1 to L3 stages of their own pair only, through a
bank select that has about 790 ps at ``SS_aged`` (see Ports below). So the
pairs can spread over the whole edge at little cost, and banks 4 to 7 now fill
the south-east under the staging pair, with the data path logic between them
and the staging macros. The placed picture of run 035 (runs/placed.png) has
no empty quarter.
The channels inside the pairs stay nearly free of cells: the pair's registers
settle above the banks, and the channels carry the pin wiring and the hold
buffers of the SRAM inputs.

The middle gap puts the clock pin in the middle of the south edge, so the tree
reaches both halves alike. From there the flop tree's mean arrival is 179.9 ps
at ``FF_aged`` in run 039, with the macro trees (185.3 ps from the south-east in
run 024).

Sizes:

* bank channel: L1 to L3 of a pair and about five hold buffers on each of the
  2 x 74 SRAM inputs, about 400 um2, at 42 um of height and 70% fill, is
  13.6 um, so 14 um. With the SRAMs' own clock tree the hold buffers have
  gone, and the channels now hold mostly wiring.
* middle gap: 115 pins at 0.3 um are 34.5 um, plus the keep-outs, so 40 um.
* gap between the pairs of a half: what is left, (297.54 - 4 x 47.44 - 40) / 2
  = 33.89 um.
* north band: the ``dat`` channels' input registers and receive buffers, about
  2,600 flops and 1,300 um2 over the 149 um of the east half, are 8.7 um at
  full density and 17.4 um at the placed design's 50%, so 20 um.
* staging channel: the check macros, encoders and correctors of both staging
  buffers, 40 um.

Pins
----

The north edge carries every mesh channel, 1,303 pins, in the mesh stop's order.
``req``, ``snp``, ``rsp`` and the agent ID take the west half (658 pins) and
``dat`` the east half (645). That is one pin every 0.228 um, alternating between
M5 and M7, above the 0.2 um pin pitch. The south edge carries 115 pins, 0.3 um
apart, in the middle gap of the bank row: resets and ``reg_clk`` first, then the
register port and scan. The exact order is in the interface specification and
the pin order file in flow/.

``mesh_clk`` sits in that row at the x of its tree root, on M7, the layer on
which the chip brings its trunks in. It is 0.16 um square, the first M7 width
above the minimum, so that a trunk can land on it with a fifth of the minimum
width's resistance, and at least 0.136 um clear of its neighbours (the M7
spacing to a wide shape and one track). The clock-tree stage moves its root
buffer across to the pin's x, so that the pin's net runs in on M7 and drops to
its loads in via stacks. ``reg_clk`` stays an M7 pin of signal width, because
its 100 MHz tree is small. Both are clock pins in the abstract.

The global placer keeps the band 5 um deep in front of the south row at most
half full (a soft blockage with a density limit). The nets of the 115 pins
spread sideways there to their cells, and with the band full the global route
of release 1.3 found one or two places one track over capacity within 4 um
of the row.

Power grid
----------

Signals use M1 to M7 and power uses M8 and M9. The grid has M1 and M2 rails under
the standard cells, M8 and M9 straps over the whole core, and via stacks from M9
down to the rails and to each macro's M4 power pins. The macros draw 29 mW at the
stated figures (8 x 2.5 + 2 x 4 + 2 x 0.5). The limit is a static drop of 2.5%
per rail for this block alone, since the chip's own drop adds to it.

The M9 straps run north to south every 2.7 um, alternating VDD and VSS, and
become the block's supply pins. The M8 straps run east to west every 10.8 um,
midway between two rails, and stop at the macros' keep-outs. Where a keep-out
cuts through an M9 strap, the stack under that strap is narrowed, and beside
the end of an M8 strap its M8 pad came 75 nm from the strap end, where the deck
wants 80 nm next to so short an edge (the ``M8.S.5`` marker of run 026). The
grid script takes such stacks out, and only those that lie beside an M8 strap
end: a narrowed stack elsewhere can be the only feed of a short row. Runs 033
and 035 have one.


Budgets
=======

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area (um2)
   * - 8 banks, 16.72 x 42.0
     - 5,618
   * - 2 staging data macros, 33.25 x 46.8
     - 3,112
   * - 2 check macros, 5.51 x 11.2
     - 123
   * - macros
     - 8,854
   * - standard cells with scan flops (estimate)
     - 7,100
   * - with the clock tree, repair and about 5,900 SRAM hold buffers (estimate)
     - 9,000
   * - core at 52% utilization, (8,854 + 9,000) / 0.52
     - 34,300

At 2:1 this gave a first outline of about 262 x 131 um. An outline sized from
the synthesis netlist alone (about 243 x 122 um) would end at 56 to 61% once the
tree, repair and hold buffers are in.

The outline was then derived again from a placement of the full netlist with
scan flops (53,601 cells at ``TRACKER_DEPTH`` 32), because the first estimate
was already at 53.0% after placement, and came to 311.04 x 155.52 um. At
``TRACKER_DEPTH`` 24 that outline left the routed design at 49.5% (run 024).

At RTL freeze the outline is derived once more from the frozen design. Its
routed cells came to 14,936 um2 in run 024, taps included, of which 1,016
um2 were hold buffers. With the chains stitched by clock leaf and the SRAMs on
their own tree, hold repair needs about 300 um2 (see Hold repair), so:

.. code-block:: text

   routed cells = 14,936 - 1,016 + 300 = 14,220 um2
   core         = (8,854 + 14,220) / 0.52 = 44,373 um2
   at 2:1       = 297.9 x 148.9 um

On the kit's grid this is 551 rows by 5,510 sites, a core of 297.54 x 148.77
um (44,264 um2), and with the 1.08 um margin a die of 299.70 x 150.93 um
(45,234 um2), inside the specification's outline goal of 47,100 um2. Run 035
placed the design at 50.5% and routed it at 52.7%, with 14,456 um2 of cells
and taps. The placed design is therefore held to 49 to 51%, two points under
the routed target, since the tree, hold repair and repair after routing now
add about two points.

Release 1.1 routed at 53.4% on that outline (run 039). The bank gates, the
copies of the large clock gates with the buffers below them, and repair add
about 420 um2, so the cells, taps and macros came to 23,650 um2. The outline
was derived again:

.. code-block:: text

   core         = 23,650 / 0.52 = 45,481 um2
   on the grid  = 557 rows by 5,570 sites = 300.78 x 150.39 um (45,234 um2)
   die          = 302.94 x 152.55 um (46,214 um2)

The die stays inside the 47,100 um2 goal, and run 039 routed at 52.04%. The
larger die is an interface change: every pin moves, and the integration notes
give the new size. Release 1.4 takes cells out and derives the outline once
more (section Area recovery).

Routed cells
------------

The routed design by class, from ``make cell-classes``
(scripts/cell_classes.tcl), for release 1.0 (run 035, whose layout runs 036
and 037 signed off) and release 1.1 (run 039), with the share of each core:

=====================  ========  ==========  ======  ========  ==========  ======
Class                  1.0       Area (um2)  Core    1.1       Area (um2)  Core
=====================  ========  ==========  ======  ========  ==========  ======
synthesized logic      24,605    3,228.4     7.3%    23,036    3,004.8     6.6%
resized logic          4,460     448.7       1.0%    5,527     564.5       1.2%
scan flops             20,687    7,542.0     17.0%   20,687    7,542.1     16.7%
scan-only buffers      6,753     513.5       1.2%    5,995     494.1       1.1%
tie cells              190       8.3         0.0%    191       8.4         0.0%
clock tree             3,411     715.0       1.6%    4,525     957.0       2.1%
hold buffers           2,384     158.2       0.4%    2,601     170.0       0.4%
port buffers           1,099     78.6        0.2%    1,103     81.1        0.2%
repair buffers         21,083    1,586.3     3.6%    21,186    1,600.8     3.5%
rebuilt logic          0         0.0         0.0%    718       87.3        0.2%
taps and end caps      6,072     177.1       0.4%    6,120     178.5       0.4%
fill                   686,896   19,681.1    44.5%   714,062   20,418.2    45.1%
macros                 12        8,853.5     20.0%   12        8,853.5     19.6%
=====================  ========  ==========  ======  ========  ==========  ======

In release 1.1 the clock tree class holds the 375 gate copies (98 um2) with
the buffers below them. Synthesized logic holds the 224 further clock gates
and has lost the enable multiplexers that they replace. The eight bank gates,
which the tree stage sizes up to ``ICGx8DC``, count as resized logic.

In release 1.0 scan adds 2,022 um2: 1,508 um2 in the scan flops over the plain flops they
replace and 514 um2 in buffers that feed only scan inputs, scan_en or the scan
outputs. About 2,430 of those are hold buffers on the links between clock
leaves, and with the 2,384 hold buffers on functional paths they make the 4,816
of the table under Hold repair. Rebuilt logic is a class of its own because
setup repair may rebuild gates: run 033 had 541 of them, run 035 none and run
039 718. The rest buffer scan_en and long links.

Clock gating
------------

The RTL gates every register group with an enable, through ``cfa_clock_gate``
where it gates explicitly and through gates that synthesis infers elsewhere.
Synthesis gates a set of at least three bits that share an enable. Below that
a gate (0.262 um2) is larger than the enable multiplexers it replaces, and its
own clock pin switches in every cycle.

Release 1.0 stopped at 18,468 of 20,693 flops (89.2%) behind 1,661 gates
(run 038). Two kinds of register made up most of the rest:

* Registers whose enable also carries the synchronous reset (854 flops).
  Every reset synchronizer ends in ``sync_q2 & ~test_mode``, and synthesis
  took ``test_mode``, which had no input delay, as untimed, so such an enable
  kept its multiplexer. ``test_mode`` is static in each mode and held by case
  analysis at sign-off, so it now has an input delay on ``mesh_clk`` for
  synthesis alone (constraints/ports.tcl), and these enables are gated like
  any other. The layout's repair steps keep ``test_mode`` under its case
  analysis, so no path from it is timed there.
* Pipeline data registers without a hold, loaded in every cycle although
  their value is read only under a valid bit. They now load only under that
  qualifier: the owner table's row register, the request tracker's training
  selection, update and F2 registers, and the forward tracker's miss, served
  and update registers. The event counters of ``cfa_regs`` change only on an
  event, a clear or the reset, and sit behind an explicit gate opened by any
  of these or by a port access. The clear itself decodes an address from the
  ``reg_clk`` side, so synthesis would not gate on it.

A trial of release 1.0 that timed ``test_mode`` was said to cost 35 ps of
estimated setup. That figure came from synthesis's ideal-clock report, which
swings by 30 ps between builds that gate the same registers, and the path
that moved ended at ``train_select``, not at a gate enable. Synthesis's own
estimate with the layout's tree and wires stayed at +2 to +7 ps in every
build, and the 224 new gate enables have at least 213 ps of ideal slack.

After the change synthesis puts 19,705 of the 20,693 flops (95.2%) behind
1,885 gates, eight of them the bank gates. The 988 ungated flops fall into
188 groups, each listed with its reason in scripts/ungated_registers.txt:
synchronizers, valid bits, credit and fill counters that change in every
cycle, sets below the three-bit floor, and a few whose enable is late or
self-stopping (the fill line pointer, whose enable arrives about 800 ps into
the cycle from the dispatch register, and three counts that stop at their
own end value).

Workload power
--------------

Power is signed off at ``TT`` on the testbench's workload run. Its activity
covers the whole run, 2,145 cycles of ``mesh_clk`` at the grade's period
(2,383 ns at 1.111 ns, 2,145 ns at 1.000 ns),
with the reset and the owner table's initialization in it. Release 1.0 draws
77.9 mW there (run 037) and release 1.1 62.6 mW (run 040).

The macro share has two parts. One is the macros' own Liberty power. The
other is the power stated for the IR drop (2.5 mW per bank, 4 mW per staging
data macro and 0.5 mW per check-bit macro), which the sign-off adds to every
macro instance whatever its activity. Releases are compared on this same
composition. The macro figures rest on the typical-only macro views, so they
are estimates.

=============================  =========  ========  =========  ========
Part                           1.0 cells  1.0 mW    1.1 cells  1.1 mW
=============================  =========  ========  =========  ========
clock tree buffers             3,411      6.70      4,150      7.83
clock gates                    1,661      0.86      2,268      1.21
flops                          20,693     6.25      20,693     5.12
other standard cells                      4.33                 4.35
banks, Liberty                 8          20.39     8          4.76
staging data, Liberty          2          5.23      2          5.23
check bits, Liberty            2          5.12      2          5.12
macros, stated                 12         29.00     12         29.00
total                                     77.88                62.61
=============================  =========  ========  =========  ========

Release 1.0 is run 037 and release 1.1 run 040, on the same workload. The
gates of release 1.1 count the 375 copies that the tree stage makes, and the
clock tree buffers those below the copies. The bank gates save 15.6 mW, as
estimated below, the gated flops 1.1 mW, and the copies, their buffers and
the bank gates cost 1.5 mW in the tree, so the block draws 62.6 mW, under
the project's goal of 70 mW.

The sign-off reports the first two rows as clock (7.56 mW), the flops as
sequential, the other standard cells as combinational and the last four rows
as macros (59.74 mW). Of the 4.33 mW in other standard cells, 2.57 mW is
drawn by the 21,083 repair buffers (see Repair buffers), most of it by the
fanout trees (1.00 mW).

Macro clocks
------------

The three macro views charge 1.345 pJ on every clock edge, rising and falling
alike, whatever ``ce_in`` says. At the workload's clock that is 2 x 1.345 pJ
x 899 MHz = 2.42 mW per macro, 95% of a bank's Liberty power (2.549 mW, of
which 0.129 mW is leakage and 0.002 mW goes to the signal pins). Every macro
is clocked in every cycle, so a macro that is idle costs almost as much as
one that is busy.

The activity of the workload shows how often each macro is enabled:

==============  ===============  ======  =====  =========
Macro           Enabled cycles   Share   Reads  Writes
==============  ===============  ======  =====  =========
bank 0          403              18.8%   70     333
bank 1          417              19.4%   79     338
bank 2          413              19.3%   77     336
bank 3          412              19.2%   75     337
bank 4          420              19.6%   78     342
bank 5          407              19.0%   71     336
bank 6          408              19.0%   73     335
bank 7          412              19.2%   77     335
staging, each   1,200            55.9%   600    600
==============  ===============  ======  =====  =========

The initialization writes all eight banks at once for 256 cycles, and those
are 256 of each bank's writes. Outside it a bank is enabled in about 8% of
the cycles, for the lookups and table updates that hash to it. The staging
macros are enabled in 1,200 cycles (the forward pair in one stretch, the fill
pair in two), and take one access in each, writes and reads in turn. In the
other 945 cycles, outside the transfers, they are idle.

A clock gate in front of each bank, enabled by the bank's access, lets
through only the enabled cycles. By the release 1.0 activity that saves 2.42 mW x (1 - 0.192) = 1.95 mW
per bank and 15.6 mW for the eight, which would take the workload to about
62.2 mW on the same composition. Release 1.1 has these gates (see Clocking
and SRAM clock). The gate's enable is the bank's ``ce``, which
reaches ``ce_in`` today with 148 to 254 ps of setup slack at ``SS_aged`` (bank
6 is the worst). The gate needs its enable about 66 ps ahead of its own clock
pin, which lies ahead of the macro's by the gate's delay, about 47 ps. The
worst bank then keeps roughly 148 - (66 - 50) - 47 = 85 ps, above the 30 ps
margin into a macro. The gate delays the bank's clock as well, so the macro
tree must still give the SRAM clock lead.

The staging macros run at one access per cycle at the target rate, so a gate
there saves nothing in steady traffic. On this workload it would save 1.07 mW
per macro (4.3 mW for the four) in the idle stretches alone.

A compiled SRAM that gates its own clock on its enable would charge clock
energy only in enabled cycles. With the same activity it saves the same 15.6
mW on the banks without a gate cell or an enable path to time, and the 4.3 mW
of the idle staging cycles as well, 19.9 mW in all (58.0 mW on the same
composition). Its clock pin still loads the tree (25 fF, about 11 uW per macro
at ``TT``). A compiled SRAM would also come with its own power view and
stated power, so this figure only reweights the present view.

==========================================  =========  =========  ======  ========
Case                                        Banks      Staging    Saved   Workload
==========================================  =========  =========  ======  ========
release 1.0                                 -          -          -       77.9 mW
bank clocks gated by their access           15.6 mW    -          15.6    62.2 mW
staging clocks gated as well                15.6 mW    4.3 mW     19.9    58.0 mW
compiled SRAMs gating their own clocks      15.6 mW    4.3 mW     19.9    58.0 mW
==========================================  =========  =========  ======  ========

The 29 mW of stated power and the macros' leakage (1.55 mW) stay in every
case.

Repair buffers
--------------

Release 1.0 carries 21,083 repair buffers (1,586 um2). That is a quarter of
the 84,672 placed cells other than fill, taps and macros, and 11% of their
area. They are the buffers
and inverters that repair inserted for slew, capacitance, fanout, wire length
and setup. Clock tree, hold, port and scan-only buffers are classes of their
own (see Routed cells). The repair steps name their buffers, and the stage
layouts show which step made each one:

==============  ==================================================  =======
Name            Step                                                Buffers
==============  ==================================================  =======
``rebuffer``    repair inside the timing-driven global placement    16,705
``load_slew``   design repair in the placement stage                652
``rebuffer``    setup repair after the clock tree                   3,599
``load_slew``   design repair after the tree and global route       123
other           buffers behind tie cells at check-macro pins        4
==============  ==================================================  =======

Hold repair names its buffers ``hold``, and port buffering ``input`` and
``output``. The global placement's repair added 1,827 um2 (16% of the area
placed) before the scan chains or the tree existed, and its log gives no
split by limit. The placement stage's design repair found 1,452 slew and 4
capacitance violations. No log says which limit a given buffer answers, so we
group the buffers by the net they sit on. Each buffer is traced up through
inserted buffers to the cell or port that drives its tree, and down to the
tree's end loads. The tree then takes the first group that fits, in the order
of the table (scripts/repair_buffers.tcl):

==================  ======  =======  ==========  ====  ============  ==========
Group               Trees   Buffers  Area (um2)  mW    Setup repair  Slack 400+
==================  ======  =======  ==========  ====  ============  ==========
north inputs        42      68       5.3         0.03  0             0
south inputs        2       3        0.3         0.00  0             3
outputs             435     1,096    77.3        0.29  125           9
SRAM inputs         583     2,543    185.0       0.39  250           331
fanout              1,017   5,335    511.8       1.00  480           1,670
long nets           899     2,497    193.2       0.35  386           812
scan flop outputs   5,206   5,984    394.2       0.23  1,821         4,524
full-adder outputs  919     1,145    63.4        0.08  130           102
other local         2,125   2,412    155.8       0.20  407           1,048
total               11,228  21,083   1,586.3     2.57  3,599         8,499
==================  ======  =======  ==========  ====  ============  ==========

The power is at ``TT`` on the workload. Setup repair counts the buffers that
the setup repair after the tree inserted. The last column counts the buffers
on paths with at least 400 ps of setup slack at ``SS_aged``.

* North inputs are input nets whose loads lie far from the pin. Most are 30
  ``dat_in`` flit bits with a single load 26 to 92 um from the pin, and the
  valid and credit pins with wide fanout (``mesh_dat_in_valid`` reaches 48
  loads up to 105 um away).
* South inputs are ``mesh_rst_n`` and ``test_mode``. ``scan_en`` has none. Its
  tree of 3,206 buffers feeds only scan enables, so all of it is scan-only.
* Outputs are nets that end at an output pin. Of the 320 ``dat`` output
  registers, 246 were placed more than 50 um from the north edge, 216 of them
  south of the staging macros, and each of their outputs is repeated up to
  its pin with three to five buffers. The rest are one or two buffers between
  the last gate and the pin.
* SRAM inputs carry address, write data and enables to the macros. The bank
  write row, shared by all eight banks along the south edge, takes about
  1,000 buffers, and each staging buffer's write data and check bits take
  about 600.
* Fanout trees drive 16 loads or more, 38 on average and up to 394. They are
  the decode of the ``dat_in`` dispatch register (974 buffers), the request
  tracker's compare addresses and entry selects (about 1,300), the line and
  queue selects of the staging reads (about 600), the lookup's result
  address, key and selects (about 550), the forward tracker's selects (about
  430), the ``dat_in`` receive buffer's read select and the synchronous mesh
  reset.
* Long nets have fewer than 16 loads, the farthest 40 um or more from the
  driver (58 um median). They run between units, for example the staging
  macros' registered read data to the correctors and the output side (about
  500), the ``req_in`` registers to the lookup and the request tracker (about
  300) and the forward tracker's allocation one-hot.
* Scan flop outputs are mostly single buffers behind a scan flop that drives
  a few loads nearby (4.5 on average). Repair may not resize a scan flop,
  since the dont-use list holds every ``SDF`` cell to keep the netlist's
  flops, and it buffers the weak ``SDFHx1`` instead.
* Full-adder outputs are buffers after the sum or carry of a ``FAx1`` in the
  SEC-DED encoders, decoders and counters. ``FAx1`` comes in one size only.
  Each of these adds 35 to 55 ps on the check-bit paths.
* Other local trees split the loads of other gates within 40 um, most often
  with an ``INVx1``.

Every repair buffer's output slew is at most 64 ps at ``SS_aged``, against the
80 ps limit, and 8,499 of them (600 um2) sit on paths with 400 ps of slack or
more. Timing no longer needs those, so they serve the slew or load of their
own net, and a stronger driver can often stand in for them. For the scan flops this is cheap: an
``SDFHx2`` is one site (0.015 um2) larger than an ``SDFHx1``, where an
``HB1xp67`` takes 0.058 um2 and a ``BUFx2`` 0.073 um2, so sizing scan flops
within their family would remove most of that group. The output group shrinks
with the ``dat`` output registers placed at their pins, and the fanout group
with registered, duplicated selects.

Throughput
----------

The target is 64 bytes every four cycles in each direction, 64 B / (4 x
1.111 ns) = 14.4 GB/s at 900 MHz and 16.0 GB/s at the 1.0 GHz grade (section
Speed grade). A line is two ``dat`` flits. With fills and forwards
running at once, ``dat_in`` carries two fill beats and two snoop-data beats
every four cycles and ``dat_out`` two ``FILL`` and two ``DATA`` flits, one flit
per cycle on each. Each staging buffer does two writes and two reads every four
cycles, one access per cycle. The data channels and the staging ports therefore
run at full use at the target, with no headroom. The lookup and forward rates
of one per cycle are acceptance rates. ``snp_out`` carries both direct requests
and snoops, so sustained rates are set by the output channels.

Credit loop and receive buffers
-------------------------------

A slot returns to the mesh stop after five cycles: the mesh stop's output
register launches the flit (edge *t*-1), the input register captures it (edge
*t*), it leaves the buffer and the credit register is set (edge *t*\ +1), the
mesh stop registers the credit (edge *t*\ +2) and counts it (edge *t*\ +3), and
the next flit on that slot is launched at edge *t*\ +4. One flit per cycle
therefore needs five slots. A ``dat_in`` beat may wait a cycle in the dispatch
register, for example while a fill update follows a ``NACK`` update, so ``dat``
gets six. At four slots the rate would fall to 0.8 flit per cycle, 11.5 GB/s.

Ports
-----

All figures are at ``SS_aged``, with 30 ps setup uncertainty, 5% OCV and the 6%
aging derate on top (1.113 late). The budgets count from the mean clock
arrival at the registers, and the sign-off derates the port register's own
clock as well: an output register launches about 19 ps later than the mean
(1.113 x 173 ps), and an input register captures about 9 ps earlier.

============================  ==============================
Path                          Budget
============================  ==============================
mesh input to first register  1,111 - 445 = 666 ps, less 30 ps uncertainty, with the register within about 30 um of its pin (1,000 - 401 = 599 ps at the 1.0 GHz grade)
last register to mesh output  1,111 - 500 = 611 ps, less 30 ps uncertainty (1,000 - 450 = 550 ps at the 1.0 GHz grade)
register port, each way       10,000 - 4,500 = 5,500 ps
forward compare               F1 register to the registered outcome in one cycle, about 40 um, over ``TRACKER_DEPTH`` 40-bit compares and the L3 and L4 lookups
SRAM read                     218 ps x 1.1 x 1.113 = 267 ps clock to data, leaving about 790 ps for the bank select up to the setup of the row register at the end of L2 (estimate, typical-only macro model)
============================  ==============================

SRAM models
-----------

The kit ships no model for ``fakeram7_64x256`` and its other models OR their
writes, so the project has its own behavioural models of all three macros. Their
Liberty is typical only (clock to data 218 ps, setup and hold 50 ps), so the
macros carry a 10% derate and every figure that rests on them is an estimate.
The 50 ps hold would take about five buffers on each of the 1,178 macro inputs,
about 5,900 buffers, so the macros are clocked ahead of the flops (see SRAM
clock).

The views being typical only, the real slow-corner macros are slower than the
10% derate says. The kit's cells are 1.45 to 1.6 times slower at SS than at
TT. If the macros scale alike, at the top of that range a read (218 ps
typical) takes about 0.5 x 218 x 1.113 = 121 ps longer at ``SS_aged`` than its
view gives, and the 50 ps setup about 0.5 x 50 x 1.113 = 28 ps longer. Paths
that start at a macro therefore keep 125 ps of setup slack at ``SS_aged`` and
paths that end at one 30 ps, beside the 0 ps that sign-off asks of every path.
In run 039 they keep 223.6 ps and 96.9 ps on the flow's extracted wires. The
fast side has no such margin: hold into the flops that a macro feeds rests on
the view's clock to data at ``FF``, and a real macro much faster than its view
would need hold buffers there.

North pin pitch
---------------

The 658 west pins on half of 297.54 um are one pin every 226 nm, and the 645
``dat`` pins one every 231 nm, or one every 452 and 461 nm on each of M5 and
M7. That is about nine M5 tracks and seven M7 tracks per pin, enough for the
channel registers to sit within 30 um of their pins.


Verification
============

The message protocol and the request tracker pipeline are model-checked in
Murphi before the tracker RTL is written (``model/murphi/messages.m`` and
``model/murphi/pipeline.m``), with the races of the design review among their
cases. A SystemVerilog reference model drives the self-checking testbench, whose
mesh-stop model follows the interface specification. Under a load that drops no
update (``DROPPED_UPDATES`` stays 0) the reference model follows the table
exactly. The workload run reports ``fill_gbps`` and ``forward_gbps`` as lines
delivered per cycle in steady state, with both directions at once over at least
256 lines each after the first 32, times 64 bytes over the period that the run
is clocked at (``+period_ns``, 1.111 ns by default and 1.000 ns in the 1.0 GHz
grade's runs). The burst runs
report ``lookups_per_cycle`` and ``forwards_per_cycle`` over back-to-back bursts
of at least 16, each run alone, with free entries and credit.


Release 1.2 ECO
===============

Release 1.2 adds ``CONTROL[11:4]``, a prediction enable for each owner-table
bank (interface specification, section Bank prediction enables). It is the
block's first functional change after sign-off, so it is made as an ECO on the
routed database of release 1.1 rather than by a new layout. The release's RTL,
constraints and stage scripts stay as they are, and ``make`` still rebuilds the
release 1.1 database byte for byte. The change lives in ``eco/``:

``eco/bank_predict_en.patch``
    RTL, reference model and testbench changes, applied by ``make`` to a copy
    of the sources in ``build/eco/src``.
``eco/design.json``
    The design description of the patched copy, for the sign-off.
``eco/rectify/``
    Rectification modules for the changed registers and their connections.
``eco/eco.mk``
    Rules from the patched copy to the ECO database, its GDS, views and checks.

Release 1.3 merged the patch into the sources, and ``eco/`` and the ECO's
sign-off configuration left the project; they stay at release 1.2's commit,
e0c852e. The stage scripts ``flow/eco_cones.py``, ``flow/eco_netlist.py`` and
``flow/eco_function.tcl`` stay for the next functional ECO. Release 1.2 was
the last to run them.

What the patch changes
----------------------

``cfa_regs`` gains the eight-bit register ``bank_predict_en``, reset to 0xFF by
the mesh reset, loaded from ``port_wdata[11:4]`` by a ``CONTROL`` write and read
back in ``CONTROL[11:4]``. ``cfa_lookup`` takes the field and ANDs the enable of
the L3 lookup's bank, selected by ``l3_key[10:8]``, into ``predict``. Nothing
else in the lookup changes, so a disabled bank is still read, checked and
trained. The register port already carried ``port_wdata[31:0]`` across the
crossing, but synthesis had dropped the eight flops of bits 11:4 because nothing
read them, so they come back with the patch.

How the ECO is made
-------------------

No tool computes a functional patch, so the ECO is taken from netlists. The
patched RTL is synthesized with the release's script. Then
``flow/eco_cones.py`` compares three netlists: the released synthesis, the
patched synthesis and the routed release database. A register of the patched
netlist that the released one lacks is new. A register whose data cone reaches
a new register has changed, and no other can have, because every functional
change of the patch goes through the new registers. That gives 16 new
registers (``bank_predict_en[7:0]`` and ``port_wdata[11:4]``) and 9 changed
ones (``res_predict`` and ``mesh_rdata[11:4]``).

A new register's cone is brought over from the patched netlist, gate by gate
from the register back, and the walk stops at any net that the routed netlist
already has with the same structure (same cell functions and connections down
to registers, ports and macros, buffers and double inversions aside). A
changed register keeps its released cone, and a small rectification module in
``eco/rectify/`` combines that cone's output with the new registers:

``res_predict.sv``
    ANDs the enable of the L3 lookup's bank into the released ``res_predict``
    input, 9 cells.
``control_read.sv``
    ORs ``CONTROL[11:4]`` into the released ``mesh_rdata[11:4]`` inputs on a
    ``CONTROL`` read, 19 cells. The released inputs read 0 there.

Each module is synthesized alone with the release's libraries, and
``eco/rectify/connections.txt`` ties its ports to register pins. We first
brought the changed registers' cones over like the new ones, but synthesis had
rebuilt the patched tag compare with another structure, so that took 296
cells for ``res_predict`` and 162 for the read data, hanging on 459 routed
nets (design review 6.2). Registers keep their names, so the sign-off's
equivalence checks pair them with the patched netlist and the patched RTL.

``flow/eco_function.tcl`` applies the edit list to the routed database:

#. Fillers come out, and the new cells, nets and registers are created. Each
   new register becomes its scan twin with the scan enable of the register
   beside it.
#. Each new cell starts at the centre of the pins it connects and is
   legalized with every old cell locked, so no old cell moves.
#. A new register takes the nearest clock leaf of its neighbour's clock
   source (the clock port, or the clock gate with the same enable) with room
   below the cluster size, and at most two new sinks a leaf where the source
   has several leaves. It goes into one of the shortest chains of its clock,
   after that chain's nearest flop, so the design keeps its 16 chains and the
   mesh chains stay within one flop of each other.
#. Repair may size new cells and add buffers, but old cells are untouchable.
#. The nets whose pins changed lose their wires. Incremental global routing
   must leave no congested place that such a net passes, detailed routing
   routes them again, and fill goes back in. Clock pins on rerouted nets are
   held to 46 ps on extracted wires, as in the release's closure stage.

Synthesis regrouped some clock gates in the patched netlist (one gate more, on
five owner-table row bits). That is not a change of function, so the routed
database keeps its own gates, and the equivalence checks, which take clock
gates as enables, cover it.

Size of the patch
-----------------

Before the first ECO run on the database, the comparison of the netlists
(``build/eco/cones/report.txt``) brought over 418 cells, removed 66 and
touched 828 nets, and the sign-off's goals were set from it:

* ``cells_added`` at most 520: the 16 registers, 418 cells and about 60
  repair buffers,
* ``cells_removed`` at most 70,
* ``nets_rerouted`` at most 1,400: the 828 nets of the new connections, the
  old nets of the 25 changed data pins, the nets of the removed cells, the 32
  scan links and the clock nets that gain a sink, with room for repair and for
  neighbours that the router moves.

With the rectification modules the patch is much smaller, and the bounds are
kept as they were set:

============================  =====  ==============================================
Item                          Count  Source
============================  =====  ==============================================
new registers                 16     ``bank_predict_en[7:0]``, ``port_wdata[11:4]``
cells of the new cones        35     write and reset logic of ``bank_predict_en``
rectification cells           28     9 for ``res_predict``, 19 for ``mesh_rdata[11:4]``
port buffers                  8      ``reg_wdata[11:4]``, unread in release 1.1
cells removed                 0      the released cones stay in use
============================  =====  ==============================================


Release 1.3: fair service in the trackers
=========================================

Release 1.2 served every pick among waiting entries with a fixed-priority
search for the lowest set bit (``cfa_pick_first``). Under forwards at the full
rate the forward data reader kept a high entry waiting until the stream paused,
131,053 cycles in one run of 32,767 lines (design review 6.8). Release 1.3 makes
six picks round robin and states a bound for each in the interface
specification, section Fair service.

Design
------

Each pick (``cfa_pick_round_robin``) remembers the entry it served last, reset
by the mesh reset to the highest entry. It keeps that position as a mask
register of the entries above it, one flop an entry, so that no decoder stands
between the register and the search. Two lowest-set-bit searches run side by
side, one over the requests under the mask and one over all of them, and the
masked result wins when it has any bit set. The mask loads only when the pick
is taken. The take comes after the searches, too late for synthesis to put a
clock gate on it, and the first layout left all 160 mask flops ungated, which
took the gated share to 94.5%. Each mask therefore has a clock gate of its
own, opened by an early condition that every take implies (the slot's room,
the reader's load, an empty release slot), and the register keeps its value
in a cycle that opens without a take:

================  ======================  ==========================================  ============================
Pick              Instance                Mask loads on                               Gate opens on
================  ======================  ==========================================  ============================
forward ``NACK``  ``cfa_fwd_tracker``     ``nack_push``                               ``NACK`` slot not full
forward reader    ``cfa_fwd_tracker``     ``reader_load`` with ``read_pick_any``      ``reader_load``
``HOME_REQ``      ``cfa_req_tracker``     a scheduled push into the home slot         ``home_room``
``PRED_REQ``      ``cfa_req_tracker``     a scheduled push into the pred slot         ``pred_room``
fill reader       ``cfa_req_tracker``     ``reader_load`` with ``read_pick_any``      ``reader_load``
release           ``cfa_req_tracker``     ``release_pick_any``                        release slot empty
================  ======================  ==========================================  ============================

Two changes beyond the picks are needed for the bounds to exist.

* ``u_request_pick`` searches a vector that the slots mask by kind
  (``request_candidates``, from ``home_room`` and ``pred_room``). With one
  index for both kinds, a ``PRED_REQ`` served while the home slot is full can
  set the index just below another home entry each time, so one entry waiting
  for the home slot can be passed over without end. The pick therefore keeps
  one index per kind, and when both kinds can go it alternates between them.
* The two kinds read their entries through multiplexers of their own
  (address and reissue bit for ``HOME_REQ``, address and owner for
  ``PRED_REQ``). With one multiplexer shared by both, the turn between the
  kinds stood between each pick and the slot it fills, and the path from the
  ``PRED_REQ`` pick's mask into the home slot was the block's worst, 24 ps at
  ``SS_aged`` after the closure stage of the first layout. The turn now only
  enables the pushes. The second multiplexer costs about 370 cells.
* A new request takes its slot ahead of the scheduler (``home_fast`` and
  ``pred_fast``). New requests timed to each returned credit would keep a
  waiting entry out of the slot for as long as other requests complete, so the
  fast path is taken only while no entry waits for that slot. The scheduler's
  room then drops the new request term (``home_room`` is
  ``home_count != 2 & ~home_fast``, ``pred_room`` likewise). Otherwise a new
  request of the same kind in every cycle would block the fast path and the
  scheduler together.

The hold pick (``u_hold_pick``) stays a fixed-priority search. It chooses which
of the entries that match a home-routed forward holds it, in F2, and the
forward is decided in that same cycle, so no entry waits on it. A round robin
there would add a register and two gate levels to the F2 decision for no gain,
and the interface would lose a simple rule. The allocation picks
(``u_alloc_pick`` in both trackers, ``u_line_pick``) stay as they are.

Why round robin
---------------

Oldest-first service would give the same worst case, every other entry served
at most once ahead, but it needs an age matrix of *N*\ (*N* - 1)/2 flops per
pick, 276 at 24 entries and 496 at 32, about 2,100 flops for the six picks of
the table, all on the scan chains. The round robin needs one mask register per
pick, 32 flops in the forward tracker and 24 in the request tracker, 160 in
all, six clock gates, and one flop for the turn between the two request
kinds. An index
register would need only 34 flops, but its decoder would add two levels ahead
of the masked search. The
sustained rates are set by the channels and the staging ports, so service order
does not change throughput.

Deriving the bounds
-------------------

The bounds count only edges at which the end event's credit stream is open.
An output flit that competes with another source on its channel loses at most
one open cycle to it. The senders are round robin between two sources. A loser
keeps its credit, so the next cycle is open too, and the winner is not ahead
in the next one. On ``dat_out`` an urgent staging buffer goes first, but the
``queue_count`` of a buffer that has just sent is at most 7, so it is never
urgent two cycles running. Every flit that has to leave ahead of the waiting
one therefore costs at most two counted cycles.

Forward ``NACK``, worked through at 32 entries. A ``SNP_MISS`` sampled at
edge *t* is taken from the ``rsp_in`` head in the next cycle, registered at
*t*\ +1 (``miss_q_valid``) and sets ``pending_nack`` at *t*\ +2. Ahead of the
entry are at most 2 ``NACK`` flits in the slot and 31 served by the round robin
before it, so its own is at most the 34th. The slot never empties while the
entry waits, because the pick refills it in the cycle it pops. The first of
these flits can be granted in the cycle after *t*\ +2, and the counted edges
begin with the grant cycle that ends at *t*, so 4 counted edges pass before the
first grant and each of the 34 flits costs at most 2: 4 + 2 x 34 = 72, that is
2\ *N*\ :sub:`f` + 8.

``HOME_REQ`` and ``PRED_REQ``. A reissue's ``NACK`` sampled at *t* sets
``pending_home`` at *t*\ +1. At most 2 flits are in the slot and *N*\ :sub:`r` -
1 go before the entry. The scheduler pushes one of each kind every second cycle
at worst, and the channel sends one per open cycle, or one per two on
``snp_out`` with ``SNOOP`` competing. With 3 edges before the first possible
grant, the bound is 3 + 2(*N*\ :sub:`r` + 2) = 55 at 24 entries. A new request
is allocated at L4, two cycles later than a ``NACK`` acts measured from its
credit pulse, which gives 2\ *N*\ :sub:`r` + 9 = 57 for both kinds.

Data readers. The start is the credit pulse of the second beat, sampled at
edge *p*, and the beat is in the dispatch register from *p* - 1. The count
works on the staging port. While the entry waits, every cycle the port is idle
has an output queue fully reserved (``queue_count`` = 8). Its head has then
landed, because the oldest of eight reads was taken at least seven cycles
earlier, so a ``DATA`` or ``FILL`` flit leaves in that cycle or the next.
Counting every cycle as a read, a write or one of at most two per flit sent:

=============================================  =====================  ==========
Term                                           Formula                At 32
=============================================  =====================  ==========
reads: old line, *N* - 1 lines, own line       2\ *N* + 2             66
writes of lines in the port during the wait    4\ *N*                 128
flits sent: queue of 8 and every read, x 2     2(2\ *N* + 10)         148
reader start, read latency, dispatch cycle     5                      5
total                                          10\ *N* + 27           347
=============================================  =====================  ==========

The write term is the loose one. A write is taken in every cycle where a read
is blocked behind a write to its own word, and the lines written during a wait
are at most two per other entry (one served before the waiting one, one still
unserved at the end) plus the waiting line and the line in the reader. The
fill side adds 2\ *N*\ :sub:`r` + 1 edges in which a run of ``NACK`` training
updates holds ``DATA`` in the dispatch register (``update_block``, below), for
12\ *N*\ :sub:`r` + 28 = 316 at 24 entries. A busy port sends one flit every
two cycles, so the 74 flits of the forward reader's worst case take about 150
edges. We expect the worst runs to come near that, about half the bound, and
far below the 131,053 cycles of release 1.2.

Release. A released forward enters the forward tracker only with a free
forward entry, so its time is not bounded by the agent. Its order is: ahead of
it are the forward in the release slot, *N*\ :sub:`r` - 1 others of the round
robin, one forward from the forward queue in each cycle that the release slot
is empty (one before each pick), up to 2 ``SNOOP`` flits in the snoop slot, one
on the pins and up to 2 forwards taken while the entry becomes ready, at most
2\ *N*\ :sub:`r` + 5 = 53 ``SNOOP`` flits.

Logic depth and timing
----------------------

Gate levels are counted in two-input gates, as the path from the request to
the one-hot pick and to the index.

=====================  =======  =======  =======  =======
Pick output            Old, 24  New, 24  Old, 32  New, 32
=====================  =======  =======  =======  =======
one-hot                6        9        6        9
index                  10       13       10       13
=====================  =======  =======  =======  =======

The new pick adds one level for the mask, which comes straight from its
register, and two for the select behind the searches.

The routed timing of release 1.2 (``build/flow/grt/setup_paths.rpt``, SS and
aged) has exactly these picks at its top. The worst path of the block runs
from ``u_fwd_tracker.u_nack_slot.count[1]`` through the slot-full gate on the
``NACK`` pick's requests, the pick, seven buffers that spread the one-hot to
55 multiplexer bits and into ``u_nack_slot.store[1][30]``, at 47.15 ps slack.
The next is from ``u_req_tracker.predicted[6]`` through the release pick's
requests and its one-hot buffering to ``release_addr[31]``, at 66.98 ps. The
ECO database (``build/eco/flow/function/setup_paths.rpt``) shows the same two
at 48.75 ps and 63.68 ps. The report lists only the ten worst mesh paths, so
the reader, request and fill picks have more than 67 ps, by an amount not
reported. The logic cells on these two paths take 15 to 70 ps each, so three
more levels do not fit in their slack. Both therefore take their gating off
the pick, as the readers already do. The pick runs on the raw waiting bits
(``pending_nack``; ``hold_valid & (~predicted | done)``), and the slot-full
test (``nack_count``, ``release_valid``) gates every use of the pick as a
take: the push and the index, and also the clear of ``pending_nack``, the
clear of ``hold_valid``, the release term of ``free_now`` and the loads of
``release_valid`` and ``release_addr``, ``release_agent`` and
``release_txn``. An ungated one-hot there would drop a ``NACK`` or a held
forward while the slot is full. Moving the test removes two levels at the head
of both paths, so each still gains one level net, which at 15 to 70 ps a level
is not shown to fit 47 ps. Timing is to be confirmed by the release 1.3
synthesis and route, which has not been run, with all six picks reported.

Reference model and Murphi models
---------------------------------

``model/cfa_ref_model.sv`` holds flit fields, hashes, the lookup decision,
training and the SEC-DED outcome. It models no tracker and no pick order, so
it needs no change. The service order is checked only through the bounds at
the ports.

``model/murphi/messages.m`` has one request entry and one forward entry
(``DEPTH`` and ``FWD_DEPTH`` 1), so it holds no pick among entries, and its
rules fire in any order. ``model/murphi/pipeline.m`` holds two. It holds a
forward in the first matching entry, as the hold pick still does, and it
releases held forwards lowest entry first in its forward tracker intake. At
its two entries the round robin can release either one first, so that loop
becomes a choice of any releasing entry (a ruleset over the entry) to cover
both orders.

Layout
------

The release 1.2 floorplan, outline and pins stay. Synthesis of the merged
RTL with the new picks gives 52,329 cells against 51,797, and the routed
utilization of the same core is 52.4%, inside the target's point, so the
outline was not derived again.

Global routing of release 1.1 left 7 places one track over capacity, which
the detailed router cleared. Nearly all lay on the columns of the M9 straps,
whose via stacks take M4 and M6 tracks in every gcell they pass, and over the
macros M6 is the only horizontal layer. The router cuts capacity in whole
tracks, so the 0.15 kept back on M6 cost those columns a further track. No
pin lies on M6, and M6 now keeps every track. The later layouts of release
1.3 showed one to three places over capacity elsewhere, all horizontal: in
front of the south pin row, at the corner of bank 5 and in the request
tracker's address compare. The band in front of the pin row is kept half
full by the global placer (section Pins), and M2 and M4 keep back 0.45 and
0.15 of their capacity instead of 0.5 and 0.25, since the places lay where
the stacks' M4 pads had already thinned the tracks. Global routing now ends
with no place over capacity before and after repair, and the detailed router
with no violation.

Weaknesses found
----------------

``update_block`` (``cfa_req_tracker``) stays set while ``NACK`` training
updates arrive in consecutive cycles, and every ``DATA`` beat waits in the
dispatch register meanwhile. The run is limited by the predicted entries that
can take a ``NACK``, which gives the 2\ *N*\ :sub:`r` + 1 term of the fill
bound. The release pick and the forward tracker's intake have no cycle bound,
only an order bound, because the forward tracker waits on the cluster.

Area recovery
=============

Release 1.3 routes 14,681 um2 of standard cells, taps apart, on a die of
46,213 um2 (run 048). The block is placed eight times on each chiplet, so
every square micron is paid eight times. Release 1.4 takes out the cells that
the layout adds without need, at the cause of each class, and shrinks the
outline with them. The function, the registers that serve it, full scan in 16
chains and the clock gating stay as they are.

Starting point
--------------

Run 048's routed cells by class (``make cell-classes``) and its repair
buffers by group (scripts/repair_buffers.tcl, on the stage layouts of the
same run):

=====================  ======  ==========
Class                  Cells   Area (um2)
=====================  ======  ==========
synthesized logic      24,537  3,293.8
resized logic          4,441   440.8
scan flops             20,864  7,606.6
scan-only buffers      6,591   507.0
tie cells              189     8.3
clock tree             4,443   932.6
hold buffers           2,092   139.7
port buffers           1,136   80.1
repair buffers         21,164  1,621.2
rebuilt logic          445     50.9
total                  84,902  14,681.0
=====================  ======  ==========

==================  ======  =======  ==========  ============  ==========
Group               Trees   Buffers  Area (um2)  Setup repair  Slack 400+
==================  ======  =======  ==========  ============  ==========
north inputs        24      56       4.0         0             0
south inputs        3       5        0.4         0             5
outputs             405     1,008    73.8        146           10
SRAM inputs         548     2,303    172.3       689           249
fanout              994     5,118    506.3       578           1,715
long nets           902     2,454    196.2       594           899
scan flop outputs   5,716   6,630    440.2       2,554         4,721
full-adder outputs  897     1,089    61.2        247           156
other local         2,195   2,501    166.7       323           997
total               11,684  21,164   1,621.2     5,131         8,752
==================  ======  =======  ==========  ============  ==========

By the step that made them, 15,231 of the repair buffers (1,193.6 um2) come
from the repair inside the timing-driven global placement, 5,131 (357.9 um2)
from the setup repair after the tree and 721 from design repair. The
scan-only class holds the ``scan_en`` tree (3,061 buffers, 299.6 um2) and the
hold buffers on scan links between clock leaves (3,487, 203.3 um2). The
clock tree class holds 377 gate copies (99.2 um2) and 4,064 buffers.

Causes and fixes
----------------

The goal is 13,800 um2, 881 um2 below run 048. Each fix below was tried at
global route on the new outline before the layout was closed, and its
expected saving is that trial's, measured against a layout with the same
outline and every earlier fix (run 050).

Repair inside global placement
   The timing-driven global placement buffers and sizes at two overflow
   points and keeps what it did. At that time there are no scan chains, no
   ``scan_en`` tree and no clock tree, and the wires are guesses, yet the
   15,231 buffers it leaves stay to the end, 8,752 of them on paths with 400
   ps or more of slack. The placer now keeps weighting nets by timing but
   keeps none of its repair (``-keep_resize_below_overflow 0``), and the
   placement stage's design repair buffers only for slew and load. The placed
   cells fall by 692 um2, and the repair after the tree takes part of it
   back: 216 um2 less at global route with the repair of release 1.3.

Repair after the tree and after global route
   A setup repair that starts far from its margin sizes every cell of the
   design together, for slack and area at once, and in run 050 it sized
   19,307 cells up to reach +73 ps where +31 ps was asked. The repairs now
   change only a few cells on the failing paths. After the tree that repair
   cannot move the worst ends, which the global route stage then closes in
   steps of 10, 25 and 45 ps of margin: 215, 104 and 187 cells were resized,
   against 13,751 for one repair aimed straight at 45 ps. Expected saving
   297 um2, and the steps to +52 ps cost 2.5 um2.

``scan_en`` tree
   Design repair built the ``scan_en`` tree as chains up to 39 levels deep.
   ``scan_en`` is constant in functional mode and a 100 MHz signal in shift,
   so only its transition and load limits count. The placement stage now
   builds it as a tree by location behind the port buffer: leaves of up to
   32 enables within 12 um on ``BUFx10``, branches of up to 8 within 40 um on
   ``BUFx12f``, about 980 buffers in five levels. Expected saving 95 to 108
   um2.

Clock tree roots under the clock gates
   Every clock gate drives its flops through one tree root, and the tree
   took its root cell from the setting for the main tree, ``BUFx12f``
   (0.262 um2). 2,197 gates have a single root below them, 2,038 of them with
   eight flops or fewer. A ``BUFx4`` (0.102 um2) drives such a cluster within
   the clock slew aim, so the root cell is now ``BUFx4``, and the tree adds
   larger buffers only where the load needs them. The two SRAM trees keep
   ``BUFx12f`` as their root cell, since with ``BUFx4`` their insertion grew
   by 27 to 34 ps and both hung on the clock pin's own net (design review
   8.1). Larger sink clusters (32
   sinks within 26 um instead of 24 within 20 um) take a further 504 leaf
   buffers out. Expected saving 296 um2 for the root cell and 45 um2 for the
   clusters.

Scan flops sized in their family
   The dont-use list held every scan flop, so repair buffered the weak
   ``SDFHx1`` output instead of sizing the flop. The list now holds the
   other family (``SDFL``, negative edge, none in the design), so a flop can
   become ``SDFHx2`` to ``SDFHx4`` and keeps its function and name. Repair
   still prefers a buffer, so the placement stage tries each buffer behind an
   ``SDFHx1``: the buffer goes, the flop becomes an ``SDFHx2`` (0.0146 um2
   larger than ``SDFHx1``, against 0.058 to 0.073 um2 for the buffer), and
   the change stays where the merged net meets 64 ps of transition. With the
   placer's repair gone only 3,448 such buffers are left at placement, and
   1,329 of them went, for 65 um2.

The update queue's bank select
   Release 1.3's worst path (35.5 ps) ran from the update queue's head
   pointer through the write line buffer's 8:1 entry multiplexer and the
   bank compare to the enable of a bank's clock gate. That gate sits at the
   root of the SRAM tree, and in run 048 its clock arrived 207 ps before the
   launching flop's. The head's select and bank are now registers that follow
   the head pointer, so the enable comes from the bank register, the L1 read
   and the queue's count through the compare, with no decode or entry
   multiplexer. This is the only RTL change, and it adds 11 flops. The bench
   never fills the update queue, so a formal proof of the write line buffer
   and update queue (``make formal-head-bank``) holds both registers to the
   head in every case, the full queue included.

Weighed and not taken:

* Gate copies split by the diameter of their cluster (design review 5.1).
  The tree puts a root under every gate, copy or not, so a smaller cluster
  saves leaf buffers only by adding copies of 0.262 um2 each. The smaller
  root cell above takes most of what 5.1 found.
* ``dat`` output registers placed at their pins. Their inputs come from the
  staging macros, correctors and read selects, which sit 70 to 130 um from
  the north edge, so moving the registers north moves the same wire to their
  inputs. The buffers between them and their pins are 56.5 um2 at most.
* The ``dat_in`` dispatch decode and the tracker selects registered and
  duplicated. A copy of a register costs a scan flop (0.365 um2) per bit,
  and the largest trees (the staging write selects, 264 loads each) would
  need several copies. The fanout group falls with the placer's repair gone
  instead.
* Synthesis mapped for area on paths with slack. The layout now leaves
  synthesis's sizes in place wherever a path meets, so this would come from
  synthesis alone, and it was not tried in this release.
* Power recovery by the repair on the global routes (downsizing and
  threshold swaps on paths with slack) gave 48 um2 or nothing in two trials.

The trials of run 050 give the expected area at global route, taps included,
each against the trial before it on the same outline:

================================================  ============  ==========
Trial                                             Cells (um2)   Change
================================================  ============  ==========
release 1.3's flow on the new outline             14,844.1
placer keeps no repair                            14,627.8      -216.3
few-cell repair after the tree and route          14,331.0      -296.8
``scan_en`` tree                                  14,236.0      -95.0
repair margins in steps to 45 ps                  14,238.4      +2.4
sink clusters of 32 within 26 um                  14,193.9      -44.5
``BUFx4`` as the root cell                        13,898.0      -295.9
scan flops sized at placement                     13,832.8      -65.2
registered head bank and select (synthesis)       13,852.4      +19.6
================================================  ============  ==========

Taps are 174 um2 on the new core, and repair after routing added 30 um2 in
the last trial, so the routed cells should come to about 13,710 um2, 90 um2
under the goal. The fixes are not independent: a buffer that one fix takes
out is not there for the next, so the order above is the order in which they
were tried.

Outline
-------

The outline is derived again from the goal's cells, with the taps of the new
core and the macros, at 52% and 2:1:

.. code-block:: text

   cells, taps, macros = 13,800 + 174 + 8,853.5 = 22,827.5 um2
   core                = 22,827.5 / 0.52 = 43,899 um2
   at 2:1              = 296.30 x 148.15 um
   on the grid         = 5,488 sites x 549 rows = 296.352 x 148.230 um (43,928 um2)
   die                 = 298.512 x 150.390 um (44,893 um2)

The die is 1,320 um2 smaller than release 1.3's, inside the goal of 44,900
um2 and the specification's 47,100 um2. The core is 4.43 um narrower and
2.16 um lower.

* North edge. The 658 west pins take one every 225 nm on half of 296.35 um,
  and the 645 ``dat`` pins one every 230 nm, so each of M5 and M7 gets a pin
  every 450 to 460 nm, above the 0.2 um pin pitch. The order is unchanged.
* Bank row. Four pairs of 47.44 um and the 40 um south gap take 229.8 um, and
  the two gaps between pairs shrink from 35.5 to 33.3 um, still wide enough
  for the bank select and write row that cross them. The 115 south pins at
  0.3 um take 34.5 um of the 40 um gap.
* Staging macros. Their pair stays centred near three quarters of the
  width, now at x = 223.34 um, with the 40 um channel for the check macros
  and correctors between them, and the north band of 20 um above them.
  Global routing of the narrower core found one to five places over
  capacity under the forward staging macro, where the wires of the logic
  below turn up into the channel around its lower corners. The global placer
  keeps a band 10 um deep under each staging macro at most half full, as it
  does in front of the south pin row.
* Power grid. The M9 straps keep their 5.4 um pitch and 1.35 um offset.
  Release 1.3 had 55 VDD and 56 VSS straps, the new core has 55 of each, and
  M8 keeps its pitch of 40 rows. Each macro
  still has straps of both nets across it, and the rails' distance to the
  nearest feed does not grow, so the IR drop (1.56% with the same macro
  powers) should move by less than the difference in total current.
* Clock trunks. The M6/M7 trunks from ``mesh_clk`` at x = 146.58 um on the
  south edge reach 150.86 um east and 149.31 um north in the trial layout,
  about 2 um less than on release 1.3's core.

Routed cells of release 1.4
---------------------------

Run 050's last layout, which the sign-off runs of release 1.4 rebuild from a
clean checkout, against run 048 (release 1.3), from ``make cell-classes``:

=====================  ========  ==========  ========  ==========  ==========
Class                  1.3       Area (um2)  1.4       Area (um2)  Change
=====================  ========  ==========  ========  ==========  ==========
synthesized logic      24,537    3,293.8     28,872    3,648.4     +354.6
resized logic          4,441     440.8       2,578     206.8       -234.0
rebuilt logic          445       50.9        0         0.0         -50.9
scan flops             20,864    7,606.6     20,875    7,629.5     +22.9
scan-only buffers      6,591     507.0       3,326     350.0       -157.0
tie cells              189       8.3         191       8.4         +0.1
clock tree             4,443     932.6       4,220     596.4       -336.2
hold buffers           2,092     139.7       2,628     173.6       +33.9
port buffers           1,136     80.1        1,143     71.5        -8.6
repair buffers         21,164    1,621.2     11,419    1,046.4     -574.8
total                  84,902    14,681.0    75,252    13,731.0    -950.0
=====================  ========  ==========  ========  ==========  ==========

The repair buffers by group:

==================  ======  =======  ==========  ======  =======  ==========
Group               1.3     Buffers  Area (um2)  1.4     Buffers  Area (um2)
                    trees                        trees
==================  ======  =======  ==========  ======  =======  ==========
north inputs        24      56       4.0         37      50       4.2
south inputs        3       5        0.4         2       5        0.7
outputs             405     1,008    73.8        434     954      79.3
SRAM inputs         548     2,303    172.3       471     1,018    98.5
fanout              994     5,118    506.3       1,090   3,553    374.1
long nets           902     2,454    196.2       1,451   2,784    264.7
scan flop outputs   5,716   6,630    440.2       1,588   1,613    120.2
full-adder outputs  897     1,089    61.2        476     481      28.9
other local         2,195   2,501    166.7       928     961      75.7
total               11,684  21,164   1,621.2     6,477   11,419   1,046.4
==================  ======  =======  ==========  ======  =======  ==========

Nearly every repair buffer of release 1.4 comes from design repair in the
placement stage (10,827 of 11,419). Setup repair after the tree added none,
since it now resizes.

What each fix saved against what the plan expected. The trials were measured
at global route with taps, the classes above on the routed design, so each
fix is compared through the classes that it changes:

==============================  ========  =======  ==============================================
Fix                             Expected  Saved    Measured as
==============================  ========  =======  ==============================================
placer keeps no repair, and     513       505      repair buffers and the synthesized, resized
few-cell repair                                    and rebuilt logic
``scan_en`` tree                95-108    157      scan-only buffers
``BUFx4`` root cell and         341       336      clock tree
larger sink clusters
scan flops sized at placement   65        66       the step's own count at placement (1,329
                                                   buffers out, 1,329 flops to ``SDFHx2``)
registered head bank and        -20       -4       scan flops (11 new flops), the logic is not
select                                             told apart
==============================  ========  =======  ==============================================

Synthesized logic grew by 355 um2 because fewer cells are resized: the
layout now keeps synthesis's sizes wherever a path meets. The scan flop
outputs group lost 320 um2, most of it because the placer no longer leaves a
buffer behind each flop. Hold buffers grew by 34 um2 and were not planned
for. The rows overlap, since the sizing step's buffers also count among the
repair buffers of the first row, so they do not add up. In all, 950 um2 went
where the goal asked for 881.


Speed grade
===========

The next chiplet bin runs its die-to-die lanes at 16 GT/s, so ``mesh_clk``
of that part runs at 16 GT/s over 16, 1.0 GHz. Release 1.5 closes the same
function at 1.0 GHz on release 1.4's outline, pins and pin order. One routed
database is signed off twice, at 900 MHz (``signoff/inveruno_cfa.toml``)
and at 1.0 GHz (``signoff/inveruno_cfa_1ghz.toml``), with every other limit
of the long-life grade held at both speeds.

Period, budgets and line rate
-----------------------------

==========================  =====================================  ==============
Figure                      Derivation                             1.0 GHz
==========================  =====================================  ==============
``mesh_clk`` period         16 GT/s over 16 lanes' worth of bits   1,000 ps
mesh input budget           the limits', 40.05% of the period       401 ps
mesh output budget          the limits', 45% of the period          450 ps
input pin to register       1,000 - 401 - 30 ps uncertainty        569 ps
register to output pin      1,000 - 450 - 30 ps uncertainty        520 ps
line rate, each direction   64 B / (4 x 1.0 ns)                    16.0 GB/s
register port, scan shift   unchanged                              4.5 ns, 100 MHz
==========================  =====================================  ==============

The two budgets are the specification's for the grade: the 900 MHz budgets
of 445 and 500 ps scaled to the period (400.5 and 450.0 ps) and given to the
picosecond. The constraints set exactly these figures. A line is still two ``dat``
flits in four cycles, and the credit loop of five cycles does not depend on
the period (section Credit loop and receive buffers), so the same buffers
carry 16.0 GB/s. The bench measures the rate in its own clock, so the grade's
bench runs pass ``+period_ns=1.000`` and their figures are those of 1.0 GHz.

The constraints take the grade as a variable, ``CFA_GRADE``, set to
``900mhz`` or ``1ghz`` by each sign-off configuration's modes and by each
set of hand-off views. It sets the period, the two mesh budgets and the
bounds that follow the period (the crossings and the reset assertion).
Synthesis and layout take the 1.0 GHz grade, the harder one, and both
configurations judge the netlist, DEF and GDS that it gives.

What stays
----------

The release changes nothing that is seen at the pins, because the bench is
release 1.3's, unchanged. These stay as they are:

* the seven-cycle lookup, port to port without contention, SRAM read included
* the match of an arriving home-routed forward against every tracker address
  in the cycle in which it is registered
* one lookup and one forward accepted per cycle
* the order and bound of every pick in the interface specification
* full scan in 16 chains, and at least 95% of the flops behind a clock gate

A path that could meet 1.0 GHz only with a change that the pins would see
would go into ``signoff/pending`` with its figure and the change it needs.
None did.

Trial
-----

Release 1.4's routed database was timed with the 1.0 GHz constraints before
any change (run 053), by the sign-off on its own extraction and by
``make speed-trial`` (scripts/speed_trial.tcl) on the same parasitics. At
``SS`` every path meets, the worst with +9.0 ps. At ``SS_aged`` the sign-off
finds 911 of 45,025 endpoints short, by up to 53.2 ps. The class table comes
from ``make speed-trial``, which times the same parasitics in a layout-tool
session of its own. Its worst flop-to-flop figure is 3.4 ps lower than the
sign-off's (-56.6 against -53.2 ps at the same pick, total -25.2 ns against
the sign-off's 24 ns), and every trial and round figure below comes from it,
so that the two columns compare alike. With the SRAM margins of section SRAM
models (125 ps out of a macro, 30 ps into one), 966 endpoints are short.
Each is classed by its worst path:

==========================  =========  ==========  ===========  ==========
Class                       Endpoints  Worst (ps)  Stages       Cell delay
                                                   (logic)
==========================  =========  ==========  ===========  ==========
SRAM write (check bits)     66         -78.6       13 (7)       99%
round-robin picks           351        -56.6       24 (18)      99%
request tracker state       166        -51.9       21 (15)      99%
lookup pipeline, L1 to L2   89         -50.3       21 (12)      99%
other clock gate enables    150        -50.0       21 (11)      98%
channel transmit registers  107        -44.9       24 (13)      98%
bank clock gate enables     2          -38.6       18 (7)       98%
forward tracker state       7          -36.6       21 (17)      99%
staging buffer control      2          -36.4       20 (15)      99%
register port counters      23         -35.4       19 (17)      99%
SRAM read (parity)          2          -15.9       10 (9)       99%
mesh outputs                1          -0.9        12 (2)       93%
forward CAM match           0          +37.8       12 (6)       98%
mesh inputs                 0          +134.9      5 (0)        91%
scan (shift mode)           0          +179.9      \-           \-
==========================  =========  ==========  ===========  ==========

Worst is the slack less the path's SRAM margin. Stages count every cell on
the worst path and logic the cells that are neither buffers nor inverters.
Cell delay is the share of the path's data delay from the launching clock
pin onward that falls in cells, each with its load. The rest is the RC delay
of the wires after their drivers, so no class is limited by wire.

The worst paths of the four largest classes:

* The picks. ``u_fwd_tracker.pending_read[1]`` through the reader pick to
  ``u_read_pick.above[16]``: the prefix OR is written with log depth, but
  synthesis at 1,111 ps mapped it as a chain of two- to five-input AND and
  OR gates, 18 levels deep, since the path met. The capture mask register's
  clock also arrives 63 ps before the launching register's.
* The check bits. ``u_fwd_stage.write_data[215]`` through the 129-bit
  encoder to the check macro: seven levels of XOR, three of them the full
  adder's sum (``FAx1``, 67 to 78 ps each), into a macro whose clock arrives
  180 ps before this register's at ``SS_aged``, with 30 ps of margin on top.
  The macros lead the mean flop arrival by 61 to 71 ps at ``FF_aged``, inside
  the 50 to 80 ps window of section SRAM clock, and the ``write_data``
  registers sit below clock gate copies, about 35 ps later than the mean.
* The request tracker. ``done[10]`` to ``pending_read[22]``: the entry's
  next state behind the completion and release terms, 15 levels.
* The lookup. ``l1_key`` to the row copy at L2: the write line buffer's
  find, an 11-bit compare of the registered key against eight entries, and
  the 64-bit one-hot select of the matching row, 12 logic levels among 21
  stages. The hashes are computed in L0 as the pipeline states.

Causes and fixes
----------------

Every class has one main cause: at 900 MHz the paths met, and synthesis and
repair spent the slack on area, with slow mappings (the picks' AND chains,
the encoder's full adders), small drives and few low-threshold cells (SLVT
1.7% of the routed cells). None is limited by wire or by its logic's depth as the
RTL writes it. Clock skew adds to some: the picks' capture mask register is
clocked 63 ps before the waiting bits that launch its worst path, and the
check-bit write has the macro's lead against it. The tree is left as it is,
since the lead protects the macros' 50 ps hold and the skew on the picks is
repaired with the logic. The fix for all of them is to synthesize and lay
out at the grade's period:

=========================  ============================  ==========  =========
Class                      Fix                           Expected    Area
                                                         gain (ps)   (um2)
=========================  ============================  ==========  =========
SRAM write (check bits)    encoder mapped with XOR       80 to 120   under 20
                           cells and sized, at 1.0 GHz
round-robin picks          prefix mapped as a tree (6    120 to 200  under 20
                           levels for 24 entries)
request tracker state      sizing and SLVT on the        60 to 100   under 30
                           worst paths
lookup pipeline            sizing and SLVT               60 to 100   under 10
clock gate enables         sizing and SLVT, copies'      60 to 100   under 10
                           enables rebuffered
channel transmit           sizing and SLVT on the        50 to 80    under 10
registers                  staging read-out mux
register port counters     carry mapped for speed        60 to 100   under 5
others                     sizing                        40 to 60    under 5
=========================  ============================  ==========  =========

Each gain is the delay that the worst path loses when its chain becomes a
tree of the RTL's depth or its slowest cells are sized up a step or take the
SLVT flavour (about 15% faster). The area figures are upper bounds from the
cells on the failing paths. In all the fixes need at most about 110 um2.
The outline is held to 52% within a point, so release 1.4's outline leaves
room for about 13,815 um2 of cells at 52% and about 14,250 um2 at 53%, the
ceiling:

.. code-block:: text

   core                = 296.352 x 148.230 um = 43,928 um2
   at 53%              = 23,282 um2
   less macros, taps   = 23,282 - 8,853.5 - 173.9 = 14,255 um2 of cells
   at 52%              = 22,843 - 8,853.5 - 173.9 = 13,815 um2 of cells
   release 1.4         = 13,731 um2, 84 um2 under 52% and 524 under 53%

The fixes resynthesize the whole design, not only the failing paths, so the
area that they move may exceed the 110 um2 above (release 1.4's synthesized
logic moved by 355 um2). Should the routed cells pass 14,255 um2, area would
be taken back on paths with slack (smaller drives, LVT in place of SLVT)
before the outline is touched, since a new outline moves every pin. The
outline therefore stays. The SLVT share and the gated share are measured on
each round, since synthesis picks flavours over the whole design: the
cells of the 966 failing worst paths are about 21,000, so a bound from them
alone would not keep SLVT under 25%.

RTL restructuring that keeps the pins' view was weighed for the three
deepest classes and kept in reserve, because each change moves registers and
the low ends of the expected gains (80 ps against 78.6 ps short for the
check bits, 60 against 51.9 for the request tracker) left too little to
plan on either way. A layout round at the grade decides:

* computing the check bits one stage earlier, from the data before its
  ``write_data`` register, which adds 21 check-bit registers per staging
  buffer and moves the encoder's proof onto a new register stage
* a two-level pick (groups of eight), which would change no order but would
  need its own proof of every pick's order and bound
* registering the request tracker's completion terms, which the pins would see: it would delay a
  release by a cycle and change the release pick's bound

Result
------

The first layout at the grade (run 053, round 1) took the database from
synthesis to the routed ECO with no RTL change. At ``SS_aged`` on the
sign-off's extraction every path meets with its SRAM margin, the worst class
by 20.5 ps over it:

=========================  ==========  ==========
Class                      Trial (ps)  Round 1 (ps)
=========================  ==========  ==========
SRAM write (check bits)    -78.6       +20.5
mesh outputs               -0.9        +53.1
clock gate enables         -50.0       +53.6
lookup pipeline            -50.3       +55.7
SRAM read (parity)         -15.9       +55.9
round-robin picks          -56.6       +56.6
register port counters     -35.4       +56.7
forward tracker state      -36.6       +59.0
request tracker state      -51.9       +59.5
bank clock gate enables    -38.6       +61.8
forward CAM match          +37.8       +83.1
mesh inputs                +134.9      +217.9
=========================  ==========  ==========

Figures are the slack less the SRAM margin. The failing classes gained 54 to
113 ps and all ended between +20 and +62 ps, because repair after global
route aims every path at the same 45 ps of margin. The gains are therefore
set by the repair's target more than by each class's depth. Against the
expected ranges, the request tracker (111 ps), the lookup (106), the clock
gate enables (104), the forward tracker (96) and the bank gates (100) gained
more than expected, and the picks (113 against 120 to 200) less. The worst
pick path after round 1 runs from ``u_read_pick.above[4]`` to
``reader_agent[0]``, 19 stages of which 14 are logic, so synthesis kept the
longer chain where the repair could close it by sizing.

The round's routed cells came to 13,724.5 um2, taps apart (release 1.4:
13,731.0), with 51.79% utilization, SLVT 2.91% of 74,595 cells and 95.2% of
the flops behind 2,270 clock gates (``make check-utilization``,
``check-vt-share`` and ``check-clock-gating`` on round 1). The cells by
class are in run 053's record. The check bits keep the least, 20.5 ps over
a margin that is itself an estimate, so computing them a stage earlier
stays the named fallback should a real macro view take more.

No further round was needed. The release's sign-off runs rebuild this same
database from a clean checkout, byte for byte in the routed DEF (runs 054
and 055), and give +50.5 ps at 1.0 GHz and +160.3 ps at 900 MHz at
``SS_aged``. The staging buffer control and channel transmit classes have no
endpoint within 60 ps of their margin after round 1.
