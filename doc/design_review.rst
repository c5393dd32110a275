==========================
Inveruno-CFA design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show with a failing case. The
plan was then fixed, and no requirement was eased. A second review of the fixed
plan gave six more cases, settled the same way (IDs 2.1 to 2.6). Bench runs are
named by their plusargs, and the Murphi models are ``model/murphi/messages.m``
(messages between agents, home and clusters) and ``model/murphi/pipeline.m`` (the
lookup pipeline and request tracker, cycle by cycle).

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
     - At L3 a read takes the newest of a row formed at L3 while it was in L1
       or L2, the write line buffer with the queued rows, and the SRAM.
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


Review of the changed plan
==========================

The plan as changed by the two rounds above, and by the work on the data path
and the write line buffer since, was reviewed again in the same way. The ten
findings below were settled in the specification, the interface specification
and the integration notes, and in the design where the fix needed it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.1
     - At a ``TRACKER_DEPTH`` of 48, with the beats of many lines interleaved on
       ``dat_in``, each of the 32 fill lines holds a beat 0. The next beat 0
       waits at the head for a line, and the beat 1s that would free the lines
       are stuck behind it.
     - high
     - The two beats of a ``DATA`` or ``SNP_DATA`` line arrive back to back,
       beat 0 first (interface rule). The agent still takes any order, but full
       rate and freedom from deadlock above depth 32 hold only for this one.
     - ``make bench-depth48``
   * - 3.2
     - An agent's direct request fails and it reissues to home. Home still takes
       it for the coming owner of the line from its notice, or forwards the
       request again to the agent that has just refused it, and the request
       circles between home and the agents.
     - high
     - Home rules: a ``HOME_REQ`` from an agent whose ``NOTICE`` home recorded
       cancels it as the coming owner, a forward refused by an agent is never
       sent to it again for that request, and the reissue bit marks a repeated
       request. Home keys transactions by (agent, line), so no generation bit is
       needed.
     - ``make model``
   * - 3.3
     - With fixed write and read phases and short queues, a run of beats for one
       staging buffer is written at most every second cycle, so ``dat_in`` is
       held to half rate, well below 14.4 GB/s.
     - medium
     - A work-conserving port with an 8-beat write queue and an 8-beat output
       queue, and a buffer whose output queue is fully reserved goes ahead on
       ``dat_out``.
     - ``+test=workload``
   * - 3.4
     - A mesh stop that announces 16 slots on one stream wraps the agent's 4-bit
       send counter to 0, and the stream stops for good.
     - medium
     - At most 15 slots per credit stream (interface rule), and an assertion on
       any pulse that would overflow a counter.
     - the interface assertion in the sender
   * - 3.5
     - With short reset pulses and the 16-cycle release skew, one end of a
       channel can leave reset before the other has entered it, so credits it
       announces or flits it sends are wiped by the other end's reset.
     - medium
     - ``mesh_rst_n`` is held low for at least 20 cycles at both ends, so the two
       resets always overlap. ``out_valid`` falls as soon as the reset asserts,
       and a flit on the pins then is lost with the credits.
     - ``+test=mesh_reset``
   * - 3.6
     - A lookup near the end of table initialization reads a set that is not yet
       zeroed, but its initializing flag is taken at a later stage, so it is
       predicted or counted as a parity error from an unwritten row.
     - medium
     - Lookups read no bank during initialization, and the flag is taken in the
       cycle of the bank read. Such a lookup goes home without a parity check.
     - ``+test=regs``, ``+test=mesh_reset`` (lookup at the end of
       initialization)
   * - 3.7
     - A forward that travels with an L3 lookup is held in the new entry, and a
       second forward for the same line, compared against that lookup while it
       allocates, is written into the same slot. One of the two is lost.
     - low
     - The travelling forward fills the slot first, so the second one finds it
       full and goes to the forward tracker.
     - ``+test=races``
   * - 3.8
     - ``mesh_rst_n`` and ``mesh_cold_rst_n`` released together pass separate
       synchronizers, which can resolve a cycle apart, and the epoch reads 1
       instead of 0 after power-up.
     - low
     - A cold reset seen at any time during a mesh reset cancels the epoch
       advance at that release, and the cold reset is released together with
       the mesh reset or later (integration rule).
     - ``+test=mesh_reset``
   * - 3.9
     - The interface specification still said that a ``dat_in`` beat outside its
       staging write slot waits one cycle at the head, which no longer held.
     - low
     - Replaced by the write queue rule.
     - doc only
   * - 3.10
     - The SRAM read budget, 218 x 1.1 x 1.06 = 254 ps, left out the 5% OCV on
       top of the macro derate.
     - low
     - 218 x 1.1 x 1.113 = 267 ps, which leaves about 790 ps for the bank select
       and the row register.
     - sign-off timing at ``SS_aged``


Review of the floorplan and clocking at RTL freeze
==================================================

The outline, the floorplan, the SRAM clock tree, hold repair and the margins
for the typical-only SRAM views were changed at RTL freeze and reviewed in the
same way, against the requirements and the plan only. The reviewer found the
pin counts, the widths of the bank row, the macro coordinates, the north band,
the chain lengths and the power grid sound. The shortest rail segment between
keep-outs is 8.9 um, more than one M9 strap of each net, so the stacks taken
out beside M8 strap ends leave no rail without a feed. The findings below were
settled in the specification and the settings' comments. The layout was not
changed for them, since run 035 was already under sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4.1
     - The outline was derived for 14,220 um2 of routed cells, but run 035
       routed 14,456 um2, so the design lands at 52.7% and not at 52%. With
       2.2 points from placement to routing, the placement window of 49 to 51%
       allows up to 53.2% routed.
     - medium
     - No change to the outline. 52.7% lies within the one point that the
       utilization check allows, and the die stays inside the 47,100 um2 goal.
       A further derivation (555 rows by 5,540 sites) would rebuild every
       stage for 0.7 points. The window stays at 49 to 51%, where the check
       still holds the routed figure within a point.
     - ``make check-utilization``
   * - 4.2
     - The plan says that every register group with an enable is gated, while
       its own count leaves 854 flops with an enable ungated, because their
       enable carries the synchronous reset and ``test_mode`` has no input
       delay.
     - medium
     - The rule now states the exception and its reason. The constraints stay
       as they are in the frozen design.
     - ``make check-clock-gating``
   * - 4.3
     - The SRAM lead's bounds leave out the derates and where the flops sit. An
       ungated register 10 ps ahead of the mean misses the macro's input hold
       by 4.8 ps at a 51.8 ps lead, and a capture register behind a gate 45 ps
       after the mean lowers the ceiling from 196 ps to about 105 ps.
     - medium
     - The SRAM inputs stay in hold repair, which found none to buffer in run
       035, and the ceiling is stated with the derates and a gated capture
       register (about 105 ps). The lead of 51.8 to 54.4 ps is inside it.
     - sign-off hold at every corner
   * - 4.4
     - The margins for the typical-only views took the kit's SS/TT ratio as
       1.5, but the stated range reaches 1.6, which gives 121 ps on reads and
       28 ps on setup. Nothing bounds a real macro that is faster at ``FF``.
     - medium
     - The margins are now 125 ps out of a macro and 30 ps into one (run 035
       keeps 191.0 and 43.9 ps). The fast side is listed as an estimate in
       the integration notes: hold into flops fed by a macro rests on the
       typical view's clock to data.
     - sign-off setup at ``SS_aged``
   * - 4.5
     - The port budgets leave out the derates on the port register's own
       clock, which cost outputs about 19.5 ps and inputs about 8.7 ps, and the
       input registers are said both to sit up to 45 ps after the mean and to
       stay near it.
     - medium
     - The Ports table says that the sign-off applies the derates to the
       register clocks, and the hold text says that the input registers lie
       inside the sign-off's port register window.
     - sign-off slack and clocks checks
   * - 4.6
     - Comments in the layout settings still describe the old outline
       derivation, a bank channel sized for 740 hold buffers, and the earlier
       way of hanging the SRAMs on the flop tree.
     - low
     - Comments rewritten. The settings' values are unchanged.
     - doc only
   * - 4.7
     - Figures left from before the freeze: the north pin pitch on 311 um, and
       the source of the 47,100 um2 goal.
     - low
     - Pitch worked on 297.54 um per half, and the goal named as the
       specification's outline goal.
     - doc only
   * - 4.8
     - ``mesh_clk`` is the first south pin, about 17 um west of the core's
       middle, and may be on M5, below the trunk layers.
     - low
     - No change to the layout. The clock-layer check found every trunk net
       on M6 and M7. The pin's own access is listed as a weakness in the
       README.
     - ``make check-clock-layers``
   * - 4.9
     - The check macros' keep-outs overlap by 2 nm, and bank 7 ends 20 nm
       short of the core's east edge, so "one keep-out apart" and "flush" are
       not exact.
     - low
     - Wording corrected. Neither leaves a row between the macros.
     - doc only


Review of the release 1.1 change
================================

The clock gates of the banks and of the reset-carrying and qualified
registers, the gate copies and macro trees of the clock-tree stage, the move of
``mesh_clk`` to an M7 clock pin and the derated timing models were reviewed in
the same way, by a reviewer who had no part in them, against the requirements,
the plan and the change. The reviewer ran the twelve testbench runs and the
four-state check on the new RTL, proved the synthesized netlist equal to it,
and timed the first layout of run 039 and release 1.0's views. The cases that
held include a bank access in the first cycle after reset and after the
initialization, a read blocked by the initialization, every reader of a held
data register, the counter gate's enable from the register port, scan shift
and capture through the new gates, the bank gates' enable timing (at least
+92.1 ps setup at ``SS_aged`` and +185 ps hold at ``FF_aged``) and the clock
pin's clearances.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 5.1
     - The plan says that the tree's levels stay above the clock gates, but
       each of the 375 gate copies keeps a root buffer and about three leaf
       buffers below it, because a copy's flops spread over a median 36 um
       against a leaf's 20 um. Its pin still leads its flops by 34 to 57 ps at
       ``FF_aged``. Copies and buffers take 330 um2, the design routed at
       53.4%, and the outline grew from 299.70 x 150.93 um to 302.94 x 152.55
       um, which moves every pin.
     - medium
     - The plan states the levels and leads as they are. The larger outline
       is stated as an interface change in the integration notes and the
       release notes. Clusters of one leaf, which would save most of the
       buffers and a level, are left open for the next release.
     - ``make check-utilization`` (52.04%), run 039
   * - 5.2
     - Hold out of the staging macros binds at ``SS_aged``, not at ``FF_aged``
       where the plan set the lead's ceiling of about 105 ps. The typical-only
       views keep their clock to data at every corner while the tree is 1.8
       times slower, and a staging macro leading by 69 ps at ``FF_aged`` kept
       25.1 ps of hold at ``SS_aged``. The clock-tree stage checked neither
       bound, and its root-delay loop could end with the lead still short.
     - medium
     - The plan derives the ceiling at ``SS_aged``, about 83 ps at
       ``FF_aged``. The clock-tree stage fails when a macro's lead leaves 50 to
       80 ps, and was seen to fail with the window cut to 60 ps. The leads of
       64.6 to 74.8 ps stay as they are.
     - clock-tree stage; sign-off hold at ``SS`` and ``SS_aged``
   * - 5.3
     - The timing models' ``max_clock_tree_path`` arcs now carry the corner's
       late derate (195.3 ps at ``FF_aged`` on release 1.0's layout, against a
       mean register arrival of 177.0 ps). A chip tree balanced to that arc
       would clock the mesh stop's registers up to 30 ps late, which comes out
       of hold at the mesh outputs.
     - medium
     - The arcs keep the derates, as every arc of a model must. The
       integration notes tell the chip to balance to the plain insertion, the
       arc divided by the corner's late derate, and not to the arc. A
       read-back that holds the arcs to the flow's mean register arrival is
       left open.
     - doc; open item
   * - 5.4
     - The plan's SRAM clock section and the integration notes' clock latency
       still described one macro tree on the clock pin's net, with release
       1.0's arrivals, and the notes did not say where the chip lands
       ``mesh_clk``.
     - low
     - Both rewritten from run 039, with the pin's layer, size and place.
     - doc only


Review of the release 1.2 ECO
=============================

The bank prediction enables of release 1.2 were reviewed before the first ECO
run on the database, by a reviewer who had no part in them, against the
requirements, the specification change, the RTL and model patch and the ECO
scripts. The reviewer traced a ``CONTROL`` write through the register port,
the request synchronizer and the access cycle against lookups of the same bank
in L0 to L4, in both directions, and found the specification's table to be
exactly what the RTL does. The cases that held also include each reset alone
with the field at a value other than its reset value, the held forward,
``NOTICE``, parity counting, training and ``THRESHOLD`` with a bank disabled,
the clock and chain of each new flop, and the removal of cells left without a
load.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 6.1
     - Every new ``bank_predict_en`` flop went into the chain of its
       neighbour, chain 6, which grew to 1,384 flops while six chains kept
       1,375. The floorplan check holds the mesh chains within one flop of
       each other, so the ECO's own checks would fail.
     - medium
     - A new flop goes into one of the shortest chains of its clock, after the
       flop of those chains nearest to it. The mesh chains end at 1,376 and
       1,377 flops.
     - ECO stage log; ``make eco-checks`` (floorplan and scan shift)
   * - 6.2
     - The netlist comparison rebuilt the whole fan-in of ``res_predict`` from
       the patched netlist, 296 cells hanging on 310 routed nets, because
       synthesis had built the patched tag compare with another structure.
       The read data ``mesh_rdata[11:4]`` took 162 more. The old logic stays
       for training, so the table-row flops would drive two compare trees,
       and their drivers are untouchable in the ECO.
     - medium
     - ``res_predict`` and ``mesh_rdata[11:4]`` keep their released cones, and
       two rectification modules, synthesized alone, AND the bank's enable
       into the prediction (9 cells) and OR ``CONTROL[11:4]`` into the read
       data (19 cells). The ECO brings over 71 cells instead of 418. The
       sign-off's equivalence checks prove the result against the patched
       RTL and the patched netlist.
     - sign-off ``equiv`` and ``rtl``; ``make eco-equivalence``
   * - 6.3
     - Two clock nets would gain eight sinks each, a ``BUFx4`` leaf going from
       5 to 13, while the stage held clock pins to the limit of 50 ps instead
       of the release's 46 ps and could not resize old clock drivers.
     - medium
     - A new mesh flop takes the nearest ungated leaf with room below the
       cluster size, at most two new sinks a leaf, so the eight spread over
       five leaves. The port data flops stay on the one net of their gate's
       tree (13 sinks behind a root buffer). The stage checks the clock pins
       of every rerouted net against 46 ps on extracted wires.
     - ECO stage summary (``clock_slew_misses``); sign-off ``electrical``
   * - 6.4
     - The stage counted the congested places of global routing but never
       compared them with the release's 7, and did not set the release's
       layer reserves, so the counts did not compare.
     - medium
     - The stage sets the release's reserves, drops the release's stored
       markers, and fails on any congested place that a rerouted net passes.
       The release run's incremental route left no congested place.
     - ECO stage summary (``eco_overflow``)
   * - 6.5
     - New register names were written with bare brackets, while the
       database keeps them escaped, so the DEF and the netlist would name the
       new flops differently.
     - medium
     - The edit list escapes the brackets of instance names, and lookups try
       both forms.
     - sign-off ``lvs`` and ``rebuilt`` on the ECO database
   * - 6.6
     - The patch held only RTL and model changes, so the ECO configuration
       ran release 1.1's bench, whose 4-bit model state would expect every
       lookup to go home.
     - medium
     - The patch carries the bench of release 1.2, written from the
       specification by someone other than the RTL's author. Its first
       version passed in the simulator but not in the sign-off's Verilator
       build, where the register port saw a request one ``reg_clk`` edge after
       the bench's landing monitor, so the bench now drives the port a
       nanosecond after the edge (``doc/bench.rst``).
     - sign-off ``bench``, ``coverage`` and ``mutants`` of the ECO
       configuration
   * - 6.7
     - Synthesis numbers its clock gates anew, so the script's new gate
       (``clockgate$_1848``) was in fact the released ``clockgate$_1847``,
       and skipping gate endpoints by name could hide a changed enable.
     - low
     - Gates are counted, not paired by name, and a gate enable whose fan-in
       reaches a new register stops the script.
     - ``flow/eco_cones.py``
   * - 6.8
     - Found while the counters' saturation was added to the bench, not by
       the review: the forward tracker's data reader always serves the
       lowest-numbered ready entry, so under forwards at the full rate a
       higher entry waits until the stream pauses. One line waited 131,053
       cycles in a stream of 32,767 lines. The interface specification gives
       no bound on the latency of a forward.
     - medium
     - None in this release, whose RTL is frozen apart from the ECO. The
       bench reuses no transaction ID while its line waits. A fair reader and
       a stated bound are left open.
     - open item


Review of the release 1.3 change
================================

The round-robin picks of release 1.3 and their bounds were reviewed before any
RTL was written, by a reviewer who had no part in them, against the
requirements, the interface specification's section Fair service, the plan and
the RTL of release 1.2. The cases worked through include the bench's forward
stream of 32,767 lines with 24 forwards live, a ``NACK`` storm on one request
entry, the entry after the last one served leaving in the cycle of the pick,
the last served entry freed and reallocated, each reset alone with the index
away from its reset value, credits withheld on each stream and class, requests
at the full rate with every response a ``NACK``, the formulas at
``TRACKER_DEPTH`` 24, 32 and 48, transaction ID reuse, and the plan's gate
counts and flop counts. The round robin itself holds in all of them: a freed
or reallocated entry changes no index, and a wait is passed by each other
entry at most once. The faults below are in the parts around it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7.1
     - The plan moves the slot-full test off the ``NACK`` and release picks and
       lets it enable only the push and the index. In the RTL the one-hot also
       clears ``pending_nack``, clears ``hold_valid``, frees the entry through
       ``free_now`` and loads ``release_addr``. With ``rsp_out`` out of credit
       and two ``NACK`` flits in the slot, a forward entry with
       ``pending_nack`` is picked on its raw bit, loses ``pending_nack``
       without a push and never frees, so its requester gets no answer. With
       the release slot full and a held entry ``done``, the entry frees and
       its forward is overwritten in ``release_addr``.
     - high
     - The plan now says that the gated take drives every use of the pick:
       push, index, the clears of ``pending_nack`` and ``hold_valid``, the
       release term of ``free_now`` and the release registers.
     - bench: a forward answered for every ``SNOOP`` at the end of each run;
       ``credits_withheld`` on ``rsp_out`` (run ``forward_burst``) and
       ``fair_release_full`` (run ``nack``)
   * - 7.2
     - The fast path waits while an entry waits for its slot, but
       ``home_room`` keeps the term ``~home_fast_request``, so a new
       ``HOME_REQ`` in every cycle blocks the scheduler too. At 24 entries, an
       entry ``NACK``\ ed at edge *t* with 20 entries free and ``LOCAL_READ``
       going home at one per cycle sees no push for 20 open cycles, then up to
       23 others at two cycles each: about 3 + 20 + 2 x 26 = 75 edges against
       the bound of 55. ``PRED_REQ`` is the same through ``pred_room``.
     - medium
     - The plan now sets ``home_room`` to ``home_count != 2 & ~home_fast``
       and ``pred_room`` likewise.
     - bench: bound assertions in every run; ``fair_request_nack_rate`` (run
       ``nack``) loads both picks, but the old room term stays within the
       bounds at 24 entries, so no run fails on it
   * - 7.3
     - The bounds were said to hold under any traffic the interface allows,
       and are given at ``TRACKER_DEPTH`` 48. The interface allows the beats
       of a ``DATA`` line out of order, and at 48 entries 32 lines holding
       beat 0 each leave no fill line for the next beat 0 at the ``dat_in``
       head, while every beat 1 waits behind it. No line completes and every
       fill bound is exceeded.
     - medium
     - The specification now limits the bounds above 32 entries to lines
       whose beats arrive back to back, as for full rate and deadlock.
     - bench at ``TRACKER_DEPTH`` 48: bound assertions with back-to-back
       beats; ``fill_beats_out_of_order`` (run ``races``) runs only at 32 and
       below
   * - 7.4
     - The counting rule counted credit pulses and flits from no stated
       origin. A checker counting from the start of the run, after a mesh
       reset that cut off five announced ``rsp_out`` slots of which two were
       used, sees three pulses in hand while the agent's counter is 0. With
       the mesh stop withholding credits for 100 cycles after the reset, every
       edge counts as open and a correct forward ``NACK`` exceeds its 72.
     - low
     - The specification now counts pulses from edge *r*\ +2 and flits from
       edge *r*, with *r* the latest release of ``mesh_rst_n``.
     - bench: bound assertions in every run; ``fair_mesh_reset`` (run
       ``mesh_reset``)
   * - 7.5
     - The plan adds three levels to every pick (mask and select) and removes
       two from the ``NACK`` and release paths, so the two worst paths of the
       block still gain one level. A level costs 15 to 70 ps on those paths
       and the worst has 47.15 ps, so the plan's own figures do not show that
       it fits. The reader, request and fill picks gain three levels on an
       unreported slack above 67 ps.
     - medium
     - The plan now states the net gain of one level and that the release 1.3
       synthesis and route report every pick's path. The bounds do not change
       with the gate structure.
     - ``make pick-paths`` in run 048: the picks' worst path has 58.3 ps at
       ``SS_aged``, the design's worst 35.5 ps on the same wires

Review of the release 1.4 change
================================

The area recovery of release 1.4 and its outline were reviewed before the
layout was closed, by a reviewer who had no part in them, against the
requirements, the plan, the interface specification, the registered queue head
in the RTL and two trial layouts of the new outline: one with every fix but the
smaller root cell and the scan flop step, and one with the smaller root cell,
taken to the final stage. The cases that held include the head bank register
through an empty queue, one entry written while a row is pushed, a full queue
written and refilled in one cycle, a mesh reset in mid-traffic and the
initialization (about 65,000 checked cycles of the two modules against a model
of the queue, with no mismatch, where a copy that ignores a push into the next
entry gave 2,472), the lookup's seven cycles and the fair-service bounds, which
the change does not touch, every north pin (M5 432 to 480 nm and M7 448 to 512
nm apart) and the south row inside the 39.98 um gap, the scan links of sized
flops (at least 13.7 ps of hold at ``FF_aged`` with ``scan_en`` free, against
10.1 ps for ``SDFHx1``), the gated trees behind a ``BUFx4`` (at most 35.4 ps at
a flop and 44.0 ps at a leaf buffer, routed, at ``SS_aged``), SRAM leads of
64.1 to 66.4 ps, and the routed utilization of 51.9% with 13,754 um2 of cells.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8.1
     - The two SRAM trees are built with the same root cell setting as the
       trees behind the clock gates, so each now starts with a ``BUFx4`` below
       its ``BUFx16f`` root. In the trial with the smaller root cell their
       insertion grew from 75.8 and 84.0 ps to 109.7 and 111.2 ps at
       ``FF_aged``, the feed they need fell from 61.1 and 52.9 ps to 15.9 and
       14.3 ps, and both hang on the ``mesh_clk`` pin's own net, the earliest
       there is. That net then drives the flop tree's root and both macro
       roots and reads 46.8 ps at ``SS_aged`` on the routed trial, over the 46
       ps that the ECO holds clock pins to and 3.2 ps under the 50 ps limit.
       No repair reaches a port's net, and a flop tree 16 ps faster leaves
       only the root delays, which hold back every flop.
     - medium
     - The macro trees keep a root cell of their own (``BUFx12f`` or
       ``BUFx16f``), and only the trees behind the clock gates take
       ``BUFx4``. The plan says so under Clock tree roots.
     - run 050: the clock-tree stage's log shows the macro trees fed from a
       net of the flop tree with their earlier insertion, and the final stage
       leaves no slew miss on ``mesh_clk``
   * - 8.2
     - The plan gives 55 M9 strap pairs where there were 56. Release 1.3's
       grid (run 048) has 55 VDD and 56 VSS straps and the new outline 55 of
       each, so one VSS strap goes and the VDD straps stay. In the same list
       the staging pair is centred at x = 223.34 um, not 222.3 um, and the
       trunks from ``mesh_clk`` at x = 146.58 um reach 150.86 um east and
       149.31 um north, past the stated 150 and 148 um.
     - low
     - The plan gives the measured counts, centre and reaches. The IR-drop
       reasoning stands, since every strap still feeds the same width.
     - run 050: the grid stage's straps and the sign-off's IR drop per rail

Review of the release 1.5 speed grade
=====================================

The plan's section Speed grade was reviewed by a reviewer who had no part in
it and was given only the requirements, the interface specification and the
plan. The review worked the period, the budgets and the line rate, the credit
loop at the new period, the area left on the outline, the trial table's
arithmetic, the SRAM margins and lead, the crossing and reset bounds, hold
and the grade's other limits through the section. These held: 1,000 ps, 401
and 450 ps with 569 and 520 ps left inside, 16.0 GB/s, a credit loop and
reset sequences counted in cycles, the 966 endpoints of the trial table and
the round's gains, SRAM margins that do not depend on the period, a crossing
bound of one period at both grades (the data is captured no earlier than the
third ``mesh_clk`` edge after its launch), and hold, transition and slew
limits that the period does not move. Round 1 of run 053 had been laid out
before the review, so each finding was settled against it and, where it
asked for a measurement, on its database.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9.1
     - The plan gives the bench's line rate over 1.111 ns and the workload
       run at 1.112 ns, and the new section says the bench measures in its
       own clock. If the figure were divided by 1.111 ns, a 1.0 GHz run at
       full rate would report 0.25 x 64 / 1.111 = 14.40 GB/s and fail 16.0,
       and the 1.0 GHz power would rest on activity at the old period.
     - medium
     - The bench divides by its ``+period_ns`` (release 1.3's bench,
       unchanged). The 900 MHz runs pass ``+period_ns=1.111`` and the grade's
       runs ``+period_ns=1.000``, and each configuration's power reads its own
       workload run. The plan's Verification, Workload power and Throughput
       sections now say so.
     - sign-off ``bench`` of ``inveruno_cfa_1ghz``: ``fill_gbps`` and
       ``forward_gbps`` 16.00 at 1.000 ns, 0.25 lines a cycle; ``power`` of
       each configuration
   * - 9.2
     - The area room was computed at 53%, where the target is 52% within a
       point: at 52% the outline leaves 13,815 um2 of cells, 84 um2 over
       release 1.4's, and the fixes resynthesize the whole design.
     - medium
     - The plan gives both figures, 52% and the 53% ceiling, says how area
       would be taken back before the outline moved, and reports the round's
       cells and utilization.
     - run 053 round 1: 13,724.5 um2 of cells, 51.79%; sign-off ``goals``
       (``cell_area_um2``) and ``make check-utilization``
   * - 9.3
     - The SLVT share and the gated share were claimed, not measured. The
       cells on the trial's 966 failing worst paths are about 21,000, 28% of
       release 1.4's cells, so a bound from the failing paths would not keep
       SLVT under 25%, and the gated share had about 45 flops of headroom.
     - medium
     - Both are measured on every round and at sign-off, and the plan no
       longer bounds SLVT by the failing paths.
     - run 053 round 1: SLVT 2.91% of 74,595 cells, 95.2% of 20,881 flops
       gated; ``make check-vt-share`` and ``check-clock-gating`` in
       ``make signoff``, the SLVT share in CI
   * - 9.4
     - The table's picks class shows -56.6 ps while the sign-off's worst is
       -53.2 ps, so the class figures came from another timer than the
       cited sign-off.
     - low
     - The plan names ``make speed-trial`` as the source of the class table
       and of the round's figures, and gives both timers' worst and total.
     - run 053: both figures in its record
   * - 9.5
     - The text said the fixes would close every class with margin and that
       the gains came near the low end of their ranges. The check bits'
       range starts at 80 ps for 78.6 ps short, five classes gained more
       than their range and the picks less, and the picks' 63 ps of clock
       skew had no fix of its own.
     - low
     - The plan states the measured gains against the ranges, the skew and
       the lead as parts of the cause, and keeps the check bits a stage
       earlier as the fallback, since they end 20.5 ps over a margin that is
       itself an estimate.
     - run 053 round 1 and the release's sign-off timing table at both
       grades
   * - 9.6
     - The check macro was said to be clocked 180 ps ahead of the flops,
       where the SRAM clock window is 50 to 80 ps at ``FF_aged``.
     - low
     - The 180 ps is against the launching ``write_data`` register at
       ``SS_aged``, which sits below a gate copy. Against the mean flop
       arrival at ``FF_aged`` the macros lead by 61 to 71 ps, inside the
       window. The plan gives both.
     - the clock-tree stage's lead report of run 053 round 1
   * - 9.7
     - The lookup's worst path was said to include the set hash, which the
       pipeline computes in L0.
     - low
     - The path holds the write line buffer's find and row select, with the
       hash in L0 as specified. The plan's text is corrected, and the RTL was
       right.
     - run 053: the trial's path report of ``l1_key`` to ``l2_copy_row``
   * - 9.8
     - The output budget of 450 ps does not follow the rounding stated for
       the input (450.045 ps would round up to 451).
     - low
     - The plan gives 401 and 450 ps as the specification's budgets of the
       grade, which the constraints set exactly.
     - sign-off ``sdc`` of ``inveruno_cfa_1ghz`` against its port limits
   * - 9.9
     - The interface specification, the integration notes and the plan's
       clocking, modes, throughput and verification sections stated only
       1.111 ns and 14.4 GB/s.
     - low
     - Each now gives both grades' period, and the plan both line rates.
       Every cycle count stays.
     - sign-off ``sdc`` and ``bench`` of both configurations

Review of the release 1.6 register port
=======================================

The plan's account of how the register port takes a mesh reset (section
Clocking) was reviewed by a reviewer who had no part in it and was given only
the requirements and the plan. The review worked a mesh reset asserted at each
point of an access, a short reset, a reset while ``reg_clk`` is stopped, a
port reset overlapping a mesh reset and ``test_mode`` high. A reset before the
mesh side sees the request, while the acknowledge is on its way, at the edge
where ``reg_ack`` would rise and after ``reg_ack`` rose, runt resets, the port
reset and test mode held. The RTL had been written and laid out (run 057)
before the review, so each finding was settled against it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10.1
     - At the edge where the port's copy of the reset still shows it and the
       synchronizer has released, ``reg_ack`` could rise while ``port_req``,
       ``busy`` and the result take the path of an access held back, so the
       host gets a stale result and a later acknowledge.
     - high, if the design did this
     - The RTL already prevents it: ``reg_ack`` rises only on the condition
       that completes the access, with the synchronizer's output clear as
       well, so at either edge of the reset it can only be held back. The
       plan did not say so and now does.
     - ``mesh_reset``: the sweep of 89 resets over a write; no run stops
       ``reg_clk`` during a mesh reset
   * - 10.2
     - If the copy is a flop on the synchronizer's output, two flops sample an
       asynchronous signal. With the copy clear and the output set at one
       edge, the access completes without ``reg_ack``, ``busy`` clears, and
       the host waits for ever.
     - high, if the design did this
     - ``busy`` clears only after ``reg_ack`` has risen, so the access is sent
       again. The plan names both flops that sample the output and what
       ``busy`` does.
     - ``mesh_reset`` sweep, whose steps meet every phase of both clocks
   * - 10.3
     - If ``mesh_rdata`` were reset, or came from a live multiplexer, a reset
       just before the acknowledge edge could change it inside the result
       flops' setup window, and the host would take a torn result.
     - medium, if the design did this
     - The read data and error are loaded only by an access and have no
       reset. The plan now says so.
     - ``mesh_reset`` sweep: every read-back after the reset
   * - 10.4
     - A mesh reset shorter than a ``reg_clk`` period ends while ``port_req``
       is still high, so the mesh side performs the access again by itself,
       beside the port's own resend.
     - low
     - None. Where the port still holds the access, it completes on the mesh
       side's repeat and sends nothing more. Where the reset held back its
       completion at the edge, it also sends the access again, so the access
       is performed twice after the release. Reads have no side effect and
       writes repeat harmlessly, as the interface specification states.
     - ``mesh_reset`` sweep
   * - 10.5
     - The plan gave ``reg_ack`` 10 ns to settle, where its 4.5 ns output
       budget leaves about 5.5 ns, and the bound on the path from
       ``mesh_rst_n`` may not reach ``reg_ack``, since the timer does not
       follow set-to-output arcs.
     - low
     - The plan gives 5.5 ns and says that the bound ends at the
       synchronizer's set pins and that the short path on to ``reg_ack`` is
       not timed. It stays open in the README.
     - sign-off ``slack`` (recovery at the synchronizers' set pins) and
       ``constrained``
