==========================
Inveruno-CFA design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show with a failing case. The
plan was then fixed, and no requirement was eased. A second review of the fixed
plan gave six more cases, settled the same way. Bench runs are named by their
plusargs, and the Murphi models are ``model/murphi/messages.m`` (messages between
agents, home and clusters) and ``model/murphi/pipeline.m`` (the lookup pipeline
and request tracker, cycle by cycle).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Direct requests travelled on ``req`` and met local requests at the owner.
       Two agents with full trackers predicting each other each wait on a request
       that only the one behind it can free.
     - high
     - A direct request is a forward, sent on ``snp_out`` and received on
       ``snp_in``.
     - ``messages.m``, ``+test=two_agents``
   * - R2
     - An entry frees in the same cycle that home's forward for its line matches
       it, and the forward lands in a dead slot that nothing releases.
     - high
     - A forward that matches an entry freeing in the compare cycle goes
       straight to the forward tracker. Only PRED entries hold.
     - ``pipeline.m``, ``+test=races``
   * - R3
     - A lookup allocating its entry in L4 is invisible to a forward compared in
       that cycle, so the forward is not held behind the predicted request.
     - high
     - The compare also covers the lookups in L3 and L4, and the forward is held
       in the entry being allocated.
     - ``pipeline.m``, ``+test=races`` (forward swept over L2 to L6)
   * - R4
     - With four receive slots and a credit loop of five cycles a channel carries
       at most 0.8 flit per cycle, 11.5 GB/s against 14.4.
     - high
     - The interface specification fixes the loop. Receive buffers hold 5 flits,
       6 on ``dat``.
     - ``+test=workload``, ``+test=lookup_burst``, ``+test=forward_burst``
   * - R5
     - Emptying the buffers at a mesh reset without restoring credits hangs the
       channel or overflows it, and a flit in the first cycle after release meets
       logic in reset.
     - high
     - Both ends reset, send counters start at 0, and each receiver announces its
       slots only after its own release.
     - ``+test=mesh_reset``
   * - R6
     - A fill for a request abandoned at a reset matches the reused entry and
       reaches the cluster as another line.
     - high
     - An epoch in the transaction ID changes at every mesh reset, and a
       response with an old epoch is dropped with its credit returned.
     - ``+test=mesh_reset``
   * - R7
     - A toggle handshake loses or replays register writes when either clock
       domain resets alone.
     - high
     - A four-phase level handshake, ``reg_ack`` held low during a mesh reset,
       a pending access performed after release, and a port that arms only after
       seeing ``reg_req`` low.
     - ``+test=reg_reset``
   * - R8
     - The poison bit sat outside both SEC-DED codes, so a single upset on it
       silently poisoned or cleared a line.
     - high
     - Code A covers 128 data bits and the poison bit, still with 9 check bits.
     - ``+test=ecc`` (each of the 277 stored bits, double errors, counters)
   * - R9
     - The banks were never initialized, so lookups after power-up or scan read
       X, counted false parity errors, or predicted agent 31 from all-ones.
     - medium
     - After every mesh reset zero rows are written to all sets of all banks in
       256 cycles, while lookups go home and updates are dropped.
     - four-state check after reset, gate-level runs from random and all-ones
       starts, ``+test=mesh_reset``
   * - R10
     - An update or lookup that reads a set within two cycles of another
       update's read sees the old row, so a prediction is stale or an update is
       undone.
     - medium
     - At L3 a read takes the newest of the update in L2 or L3, the update
       queue, the write line buffer and the SRAM.
     - ``pipeline.m``, ``+test=races``
   * - R11
     - Taking a fill line at issue capped outstanding misses at 32 whatever the
       tracker depth.
     - medium
     - A fill line is taken at the first beat, and ``dat_in`` credit is withheld
       while none is free.
     - ``make bench-depth48`` (48 misses at depth 48), ``messages.m``
   * - R12
     - Fills from memory trained home as the owner, and every second miss to such
       a line then wasted a direct request and a ``NACK``.
     - medium
     - Only fills supplied by a cache train, and this agent is never predicted.
     - ``+test=nack``
   * - R13
     - Scaling the aged corners' tables by 1.06 also slowed the capture clock and
       hid about 14 ps of a 250 ps capture path.
     - medium
     - Aging is a late derate only, 1.113 late and 0.95 early at the aged
       corners.
     - sign-off timing at all five corners, derates read back from its reports
   * - R14
     - An outline of about 243 x 122 um reached 52% only for the synthesis
       netlist and ends at 56 to 61% routed.
     - medium
     - Utilization is measured on the routed design, and the outline (about
       262 x 131 um) comes from the projected routed area.
     - utilization script on the routed design, die area goal at RTL freeze
   * - 2.1
     - Direct requests and local snoops shared ``snp_out`` credits. Agents whose
       forward trackers are full of direct requests for each other can no longer
       snoop their own clusters.
     - high
     - Snoops get their own credit class and mesh-stop buffer (bit 1 of
       ``mesh_snp_out_credit``), and the arbiter sends a snoop while direct
       requests have no credit.
     - ``+test=two_agents``
   * - 2.2
     - A's prediction fails and its reissued request waits at home behind C's,
       while C's forward is held in A's entry until that request completes.
     - high
     - On ``NACK`` the held forward is released at once and the entry holds no
       more. Home keeps at most one forward per line outstanding to an agent.
     - ``+test=nack``
   * - 2.3
     - When the two ends of a channel leave reset at different times, the first
       credit pulses reach a counter still in reset and are lost for good.
     - high
     - The ends leave reset at most 16 cycles apart, and each receiver waits 32
       cycles after its own release before its first pulse.
     - ``+test=mesh_reset`` (both orders at the limit)
   * - 2.4
     - A reset of one stop alone abandons the forwards it had accepted, and their
       requesters wait forever.
     - high
     - None in the agent. ``mesh_rst_n`` is common to every agent, cluster, home
       and router that share transactions, a rule of the integration notes.
     - not testable in the block, the integration notes carry the rule
   * - 2.5
     - Two resets in quick succession brought back the old one-bit epoch, and a
       stale fill was taken as new data.
     - high
     - A 4-bit epoch, cleared only by the cold reset at power-up and advanced at
       every mesh reset, and a minimum reset spacing.
     - ``+test=mesh_reset`` (two resets)
   * - 2.6
     - At a depth above 32, fills waiting for ``dat_out`` behind data for another
       agent block both agents' ``dat_in``.
     - high
     - Fills get their own credit class and mesh-stop buffer (bit 1 of
       ``mesh_dat_out_credit``).
     - ``+test=two_agents``, ``make bench-depth48``

Two slips of the plan were also corrected: the south edge pin count (114, now
115 with the cold reset) and the side that carries the pins of the 64x21 macro
(its 11.2 um side).
