======================================================
Model checking of the message protocol and the tracker
======================================================

We check the forwarding protocol with two Murphi models before the tracker RTL
is written. ``model/murphi/messages.m`` follows whole messages between two
agents, their clusters and home, and ``model/murphi/pipeline.m`` follows one
owner-table bank and the request tracker cycle by cycle. Both are explicit-state
models, checked with Rumur. ``make model`` builds every configuration below,
runs it with four threads and a limit of five minutes, and fails when a fixed
configuration finds an error or when a configuration with an old behaviour
switched back on does not find its counterexample. It runs outside CI, and its
outputs are in ``build/model/``.

Message model
=============

Contents
--------

The model has two complete agents, A and B, so each can be the other's
predicted owner. Each has a request tracker, a forward tracker with its
staging lines, the fill lines, held-forward slots, NACK reissue, and receive
buffers on ``req_in``, ``snp_in``, ``rsp_in`` and ``dat_in``. The mesh stop of
each agent has a buffer per credit class on ``snp_out`` and ``dat_out``, so
that network-class and local-class traffic can be given separate credits or
one shared credit. A credit is a free slot in the receiving buffer. Each agent
has one cluster, which asks for a line it does not own, answers a ``SNOOP``
with ``SNP_DATA`` (two beats) or ``SNP_MISS``, takes ``FILL`` flits at any
time and may write a line it owns. Home keeps a directory for each line.

The owner table is not modelled. A lookup is free to predict the other agent
or to go home, which covers every table content. Lines move only as owned
copies: a read takes the line from its owner, so there is never more than one
valid copy.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Checked size
     - Design
   * - agents (each with one cluster)
     - 2
     - 32
   * - lines
     - 2
     - 2^40
   * - request tracker entries
     - 1, and 2 in a second run
     - 32 (24 to 48)
   * - fill lines
     - 1
     - 32
   * - forward tracker entries
     - 1
     - 32
   * - beats per line
     - 2
     - 2
   * - receive buffer on ``req_in``
     - 2
     - 5
   * - other receive buffers, mesh-stop buffers
     - 1
     - 5 (6 on ``dat``)
   * - requests per cluster
     - 2 (1 for B in the second run)
     - unbounded

Home
----

Home is not part of the design, so the model gives it the smallest behaviour
that the agents need. The rules that the agents rely on are stated for the mesh's
home agents in the interface specification (section Home agents), and the
model's home keeps them in this form:

- Home takes every request, notice and completion into queues of its own, so a
  message that must wait never blocks another line. ``NOTICE`` and ``COMP``
  from one agent for one line arrive in the order they were sent.
- For each line, home keeps the order in which it has granted the line. A
  ``NOTICE`` appends its agent at once and records where that agent expects the
  line from (the previous end of the order). Home does not wait for the direct
  request to finish.
- Home serves one ``HOME_REQ`` per line at a time, until that request's
  ``COMP``. It forwards the request to the end of the order as ``HOME_FWD``, or
  sends ``DATA`` from memory when no agent holds the line, and the requester
  becomes the new end of the order. It never forwards a
  request to its own requester. A request or notice from the agent at the end
  of the order waits until the notice of the direct request that took the line
  away has arrived.
- A reissued ``HOME_REQ`` (after a NACK) marks its agent's prediction as
  failed. Home then forwards it to where that agent expected the line from.
  Other requests skip an agent whose prediction has failed, and that agent
  moves behind them in the order.
- A second ``HOME_REQ`` from the agent that home is serving is a retry. Home
  forwards it again, skipping agents whose prediction has failed.
- Home sends at most one forward per line to an agent at a time.
- Home matches notices, completions and reissues by transaction ID, so it needs
  a generation bit per entry, toggled at every allocation, to tell the requests
  of a reused entry apart. The design's home matches by (agent, line) and needs
  none, because the agent sends the ``COMP`` of a request before the ``NOTICE``
  of its next request for the line and the mesh keeps their order.
- The model tells home directly whether a repeated ``HOME_REQ`` follows a failed
  prediction or a refused home-routed forward. In the design both carry the
  reissue bit, and home tells them apart by whether it holds a ``NOTICE`` of that
  agent for the line.

Checks
------

- One owner: no two clusters hold a line.
- Data: every line delivered to a cluster carries the latest value. Each copy
  carries a flag that is cleared when a cluster writes the line, which stands
  in for a version number. Memory is stale after the first write.
- Order: ``DATA`` for an entry that does not expect it, a ``NACK`` for an entry
  in the wrong state, a completion home does not expect and a second notice of
  one agent for one line before the first has completed are errors, as is any
  message that the receiving state does not expect.
- Deadlock: a state with no enabled rule is an error. A finished run, with
  every tracker free and home idle, has an idle rule of its own.
- Liveness: from every reachable state a state with every request complete,
  every forward served and home idle can still be reached.

What it leaves out
------------------

- Mesh reset, epoch, release skew and the credit loop's latency (the bench runs
  ``+test=mesh_reset`` cover them).
- The owner table, training and the lookup's timing (the pipeline model covers
  them).
- Three or more agents. With three, a direct request can be served by an
  owner that home has already ordered to forward the line elsewhere, and the
  home rules above have not been checked for it.
- Evictions and write-backs: a cluster keeps a line until it is snooped.
- Fill staging by line. The model stages a fill by beat (see Decisions), and
  its ``OLD_FILL_BY_LINE`` run interleaves the beats of two lines, which the
  interface specification no longer allows.
- The ``req`` channel into home: a ``HOME_REQ`` reaches home's queue at once,
  so it can overtake a notice but is never slower than one.
- Separate credit classes on ``snp_out`` and ``dat_out`` (review cases 2.1 and
  2.6) are modelled, but the deadlocks of the shared classes need about three
  outstanding direct requests per agent. At the checked sizes the shared
  classes find no deadlock (one entry, and two entries with one fill line),
  so these two cases rest on the bench runs ``+test=two_agents`` and
  ``make bench-depth48``.

Pipeline model
==============

Contents
--------

One rule is one ``mesh_clk`` cycle. Its parameters are the inputs of that
cycle: a ``LOCAL_READ`` at L0 for one of two lines, predicted or not, a
training update, a ``HOME_FWD`` captured at ``snp_in``, the completion of one
tracker entry, the entry at which the release search starts, and whether the
forward tracker is busy. The bank has one set, so every lookup and update
collides.

.. list-table:: Tables of the pipeline model
   :header-rows: 1

   * - Table
     - Checked size
     - Design
   * - lookup stages
     - L1 to L4
     - L0 to L6
   * - training request FIFO
     - 2
     - 4
   * - update queue
     - 2
     - 8
   * - write line buffer
     - 2
     - 8
   * - request tracker entries
     - 2
     - 32
   * - updates in one run
     - 3
     - unbounded

A row is the set of updates it contains, so a row that misses an update is
seen at once. The model keeps a shadow row per set, to which each update is
added when it forms its row at L3. An update that finds the queue full is
dropped and leaves the shadow alone.

The stalls and bypasses are those of the specification and no more. A lookup
enters L1 only while free entries exceed the lookups in L1 to L4. A training
update rereads its row through an L1 slot that no lookup takes. The queue
head writes the SRAM only in a cycle without a read in L2, and the written row
moves into the write line buffer. At L1 a read takes the youngest matching row
of the queue and the write line buffer, and a row formed at L3 while the read
is in L1 or L2 replaces it, since that row is younger still. At L3 the read
uses that row, or the SRAM data when there is none.

The forward compare runs in the cycle after capture, against every entry, the
lookup allocating in L4 and the lookup in L3. It follows the intake rules of
the specification: hold in a predicted entry that is not completing, send a
match on a completing entry to the forward tracker, hold in the entry being
allocated, let the forward ride with the L3 lookup, or else send it to the
forward tracker. The forward tracker takes one forward per cycle. The forward
riding with the L4 lookup goes first, then a released held forward, then
``snp_in``, which waits in its input register when it loses. Held forwards are
released in round-robin order. The entry at which the search starts is a
parameter of the clock rule, so every cycle may release either entry first.
In a cycle where the forward tracker is busy it takes nothing from the release
slot or ``snp_in``, so a released forward stays in its entry and the ``snp_in``
forward waits, as it does in the design behind a full forward queue with its
credit withheld. The rider is still taken, because the design's forward queue
always has room for it.

Checks
------

- No update is lost between read and write (R10): an update at L3 must read
  the shadow row. A lookup at L3 must also read the shadow row, so it never
  predicts from a stale row.
- No forward is lost (R2): no free entry holds a forward.
- Order (R3): a forward may go to the forward tracker only when no predicted
  request for its line with a free slot is in an entry, in L4 or in L3.
- Held forwards are released: from every state, a state with no held forward
  and no forward waiting can be reached.

What it leaves out
------------------

- Hashing, parity, the confidence and way choice, table initialization and
  L0, L5 and L6.
- More than one completion per cycle.
- The forward tracker's entries. A full forward tracker is covered as the busy
  input, which the model may set in any cycle and for any number of cycles,
  but not as the result of the forwards that the tracker has taken.
- The intake registers F0 and F1 and the forward queue. The model compares a
  forward in the cycle after capture, and a forward that the busy forward
  tracker refuses waits at ``snp_in`` at once, as in the design once the queue
  is full. The forward that travelled with an L3 lookup goes to the forward
  tracker first, even when it is busy.
- A full training FIFO taking the L1 slot from a lookup.
- Messages: entries complete at a free choice of the model.
- The other round-robin picks (forward ``NACK``, forward data reader,
  ``HOME_REQ``, ``PRED_REQ`` and fill reader) and every bound of the interface
  specification, section Fair service. Neither model holds two entries that
  wait for these picks, and the bench asserts the bounds.

Release order
-------------

Before release 1.3 the model released held forwards lowest entry first. Two
held forwards wait to be released in the same cycle only when the forward
tracker refuses intake. A rider alone never causes it, because a rider that is
not held allocates a home entry, which never holds a forward. Without the busy
input, the free start entry therefore doubled the rules fired and added no
state, and a probe assertion that entry 1 is never released while entry 0 waits
passed.

With the busy input the same probe assertion, added to a copy of the model,
fails after 47,128 states in 7 s. In its trace entry 0 completes in a busy
cycle and keeps its held forward, and in the next cycle entry 1 completes with
the search starting at entry 1, so entry 1 is released while entry 0 waits.
The round-robin order is thus reached. The probe is not part of ``make model``.

.. list-table:: Pipeline run by release behaviour
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
   * - lowest entry first
     - 60,372
     - 2,306,025
     - 16
   * - round robin
     - 60,372
     - 4,612,050
     - 31
   * - round robin, busy forward tracker
     - 75,276
     - 10,726,020
     - 72

Results
=======

The table lists the final run of ``make model``, made for release 1.3. A configuration marked with a
switch restores one behaviour of the first plan, or an alternative that we
considered, and must give the counterexample shown.

.. list-table:: Final run
   :header-rows: 1

   * - Run
     - Model and setting
     - Result
     - States
     - Time (s)
   * - ``messages``
     - messages, one entry
     - no error
     - 2,317,345
     - 158
   * - ``messages_depth2``
     - messages, two entries, one fill line
     - no error
     - 683,339
     - 44
   * - ``pipeline``
     - pipeline
     - no error
     - 75,276
     - 72
   * - ``r1_direct_on_req``
     - ``OLD_DIRECT_ON_REQ``
     - deadlock
     - 1,263
     - 0
   * - ``case2_hold_after_nack``
     - ``OLD_HOLD_AFTER_NACK``
     - deadlock
     - 20,230
     - 1
   * - ``nack_dropped_in_home``
     - ``OLD_NACK_DROPPED_IN_HOME``
     - deadlock
     - 70,738
     - 0
   * - ``r11_fill_by_line``
     - ``OLD_FILL_BY_LINE``, two entries
     - deadlock
     - 18,169
     - 0
   * - ``comp_after_fill``
     - ``OLD_COMP_AFTER_FILL``, two entries
     - second notice before completion
     - 6,343,091
     - 61
   * - ``r10_wlb_only``
     - ``OLD_WLB_ONLY``
     - lookup reads a stale row
     - 7,428
     - 1
   * - ``r10_no_inflight``
     - ``OLD_NO_INFLIGHT``
     - lookup reads a stale row
     - 9,198
     - 1
   * - ``r2_hold_in_freeing_entry``
     - ``OLD_HOLD_IN_FREEING_ENTRY``
     - no held forward in a free entry
     - 13,593
     - 1
   * - ``r3_no_lookup_compare``
     - ``OLD_NO_LOOKUP_COMPARE``
     - home forward overtakes a predicted request
     - 2,433
     - 0

Most of the time of the long message runs goes into the liveness check after
the state space has been explored. The runs use four threads, so a run with a
counterexample can stop at a different trace, with a different state count,
from one run to the next. The traces below were found in earlier runs of the
same configurations, and each is kept as a directed case.

Counterexamples
===============

Each trace is given in short. Each became a directed case in ``tests/cases/``.

R1, direct requests on ``req`` (``r1_direct_on_req``). A and B each have
``LOCAL_READ`` X and Y queued. A sends X home, and B predicts A for X, so its
``PRED_REQ`` X lands in A's ``req_in`` behind ``LOCAL_READ`` Y. Home has B's
notice, so it forwards A's request to B, where it is held. A's ``req_in`` head
waits for A's only entry, that entry waits for the forward held in B, and B
waits for its direct request, which sits behind the head. Test:
``murphi_r1_direct_on_req.txt``.

Review case 2.2, held forward kept after NACK (``case2_hold_after_nack``). A
asks home for X, and B predicts A for X. A's cluster does not hold X, so A's
forward tracker answers B with a NACK. Home, which has B's notice, forwards A's
request to B, where it is held. B reissues on the NACK but keeps the forward.
Home serves A's request until A completes, so B's reissue waits, and A waits
for the forward that B holds. Test: ``murphi_case2_hold_after_nack.txt``.

NACK for a home-routed request (``nack_dropped_in_home``). This is the other
side of the fix for case 2.2. B predicts A for X, A's cluster misses and A
returns a NACK. Home, which has B's notice, forwards A's own home request to B.
The forward reaches B after B's NACK, so B no longer holds it, its snoop misses
and B sends a NACK to A, whose entry waits for home's data. If A drops it, A and
home wait for good. Test: ``murphi_nack_in_home_state.txt``.

R11, fill lines kept until both beats are in (``r11_fill_by_line``). A has two
home requests outstanding and one fill line. Memory sends beat 0 of X, which
takes the line, and then beat 0 of Y, which waits at the head of ``dat_in`` for
a line. Beat 1 of X, which would free the line, cannot enter ``dat_in``. Test:
``murphi_r11_fill_by_line.txt``.

Completion sent after the last fill flit (``comp_after_fill``). B's request for
X completes its fill, but its ``COMP`` waits in B. B's cluster then loses X to
A's direct request and asks for X again, and the new request's ``NOTICE`` leaves
before the old ``COMP``. Home sees a second notice from B for X while the first
is still open and cannot tell the two requests apart. Test:
``murphi_comp_after_fill.txt``.

R10, bypass from the write line buffer alone (``r10_wlb_only``). An update and
a lookup to the same set enter L1 one cycle apart. The update forms its row at
L3, but the row stays in the update queue because the lookup is reading in L2.
At L3 the lookup finds nothing in the write line buffer and predicts from the
SRAM row, which lacks the update. A second update in the lookup's place would
write that row back without the first (this trace was found in an earlier
run). Test: ``murphi_r10_two_updates.txt``.

R10, no forwarding of rows formed after L1 (``r10_no_inflight``). A lookup
enters L1 one cycle behind an update to its set. At L1 the queue is empty, in
L2 it reads the old SRAM row, and the update forms its row at L3 in that same
cycle. Without that row the lookup predicts from the stale row at L3. Test:
``murphi_r10_update_then_lookup.txt``.

R2, forward held in an entry that frees (``r2_hold_in_freeing_entry``). An entry
with a predicted request for X completes in the cycle when a ``HOME_FWD`` for X
is compared. The forward is written into the slot of the freed entry, which
nothing releases. Test: ``murphi_r2_forward_at_completion.txt``.

R3, no compare with L3 and L4 (``r3_no_lookup_compare``). A predicted lookup
for X is in L3 when a ``HOME_FWD`` for X is compared. No entry shows it yet, so
the forward goes to the forward tracker ahead of the predicted request. Test:
``murphi_r3_forward_at_lookup.txt``.

Decisions
=========

These rules came out of the models. The specification and the interface
specification carry them, and where the design settled a rule differently from
the model, the entry says so.

#. A ``NACK`` for an entry waiting for home's data (state HOME) makes the entry
   send its ``HOME_REQ`` again with the same transaction ID and the reissue bit
   set. Only a ``NACK`` with an old epoch, for a free entry or for an entry that
   already has a beat of its line is dropped.
#. Every ``HOME_REQ`` that follows a ``NACK`` carries the reissue bit (bit 79 of
   the ``req`` flit). Home needs it to tell a reissue from a new request that has
   overtaken the previous request's ``COMP``, since the two travel on different
   channels.
#. The design has no generation bit. Its home matches by (agent, line), and
   ``rsp_out`` keeps an agent's ``NOTICE`` and ``COMP`` in order. The message
   model carries one only because its home matches by transaction ID.
#. ``COMP`` enters the ``rsp_out`` queue only after ``FILL`` beat 1 has been
   taken by the ``dat_out`` sender. ``NOTICE`` and ``COMP`` share one queue, so
   ``COMP`` never overtakes ``NOTICE``. The model queues ``COMP`` in the cycle
   of the last ``FILL`` flit.
#. The model stages a fill by beat: each beat goes to the cluster once it is
   staged, and its word is freed then. The design keeps a whole fill line until
   both beats are in and sends ``FILL`` beat 0 then beat 1. The deadlock that the
   model finds for line staging (``r11_fill_by_line``) needs the beats of
   different lines to interleave on ``dat_in``, and the interface specification
   requires the two beats of a line back to back instead. Line staging under
   that rule rests on ``make bench-depth48``.
#. The forward tracker takes a released held forward first, one at a time in
   round-robin order, and then the forward queue, which keeps the arrival order
   of ``snp_in``. A forward that travelled with an L3 lookup that was not predicted
   enters that queue like any other. The pipeline model hands it to the forward
   tracker first instead, which changes only the order in which forwards enter.
#. The L3 bypass covers rows formed at L3 while the read is in L1 or L2. A
   write line buffer row matched at L1 is copied there and carried to L3.
#. A held forward released at completion can reach the cluster before the last
   ``FILL`` flit, because snoops and fills use different channels. The snoop
   then misses and the requester retries through home (decision 1). This
   costs a round trip but no deadlock, and the model covers it.
