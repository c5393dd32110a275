======================
Inveruno-CFA testbench
======================

The top-level testbench ``inveruno_cfa_tb`` drives the agent through its pins
only. Around it we model the mesh stop, the remote owners, the homes, the local
cluster and a register-port host, and a reference model (``cfa_ref_model``)
gives the owner-table decisions, the training and the SEC-DED code. Every flit
that leaves the agent is checked by the scoreboard when the mesh stop samples
it, and the error counters are read back and compared at the end of each case.
A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after its tenth error. A
watchdog stops a run after 400,000 ``mesh_clk`` cycles (``+max_cycles=N``
changes that).

The mesh stop samples the agent's outputs and drives its inputs on the falling
edge of ``mesh_clk``, so the agent sees stable pins at its own edge. It keeps
eight slots for each credit class of the agent's output channels and returns a
credit for each flit it passes on, and it sends a flit to the agent only on a
credit that the agent has returned. Owners, homes
and the cluster answer after a latency that each case sets, and a case can hold
an answer back or make it a ``NACK`` or ``SNP_MISS``. Where the interface
specification leaves the order free, the cluster and the owners vary it. For
example, they send the two beats of a line in either order, which the
specification allows although full rate is only specified for beat 0 first.

Runs
====

Each run is one entry of the bench's plusargs in ``design.json``. Cycles and
wall times are from the sign-off's own Verilator build in run 048, on a shared
machine, and for ``mesh_reset`` and ``reg_reset`` in run 058. The whole set takes about 18 s, against the 40 s that the sign-off
allows.

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - Run
     - What it checks
     - Cycles
     - Wall time
   * - ``+test=workload``
     - 300 fills and 300 forwards at once, at full rate (R4). It also gives the
       activity for power.
     - 2,145
     - 0.16 s
   * - ``+test=lookup_burst``
     - Three bursts of 24 back-to-back lookups, each one exactly seven cycles.
       Then one lookup at a time in every bank, a miss and a predicted hit.
     - 2,612
     - 0.25 s
   * - ``+test=forward_burst``
     - Three bursts of 24 back-to-back forwards, the second answered beat 1
       first. Then a full forward tracker answered beat 1 first, with twelve
       more forwards, which fill the forward queue, the intake stages and the
       ``snp_in`` buffer up to its input register. Then credits withheld for
       300 to 400 cycles on ``dat_out`` (each class), the ``SNOOP`` class of
       ``snp_out``, ``req_out`` and ``rsp_out`` in turn, under 40 forwards and
       30 misses, and 40 forwards that reuse one transaction ID as early as
       the interface allows.
     - 4,663
     - 0.25 s
   * - ``+test=races``
     - A home-routed forward swept over the lookup's stages (R3) and around the
       completion of its entry (R2), two forwards for one line, updates and
       lookups to one set one and two cycles apart (R10), beat 0 of every fill
       ahead of any beat 1, and the Murphi counterexamples.
     - 12,091
     - 0.59 s
   * - ``+test=nack``
     - Reissue after a ``NACK`` with one confidence less, a held forward
       released by the ``NACK`` (second review case 2), a ``NACK`` in HOME,
       memory-only lines (R12), this agent never predicted. Then every entry
       predicted and holding a forward, each getting beat 1, a ``NACK`` and
       beat 0. Then a run of 14 ``NACK`` beside eight cache fills. Last, a
       ``NACK`` storm: every entry goes home and home answers each
       ``HOME_REQ`` with a ``NACK`` six times before the line, while the mesh
       stop drains at random half speed. Then ``pred_order_wrap`` (see
       Service order).
     - 6,839
     - 0.34 s
   * - ``+test=two_agents``
     - A second agent predicting us while we predict it, with full trackers
       (R1), the snoop and fill credit classes (second review cases 1 and 6),
       one free entry on each side, ``COMP`` ahead of a later ``NOTICE``, and
       the order of ``DATA`` and ``FILL`` on ``dat_out``.
     - 3,871
     - 0.30 s
   * - ``+test=mesh_reset``
     - Mesh reset in mid-traffic with both release orders 16 cycles apart (R5,
       second review case 3), late responses with an old epoch (R6), two resets
       in a row, lookups across the end of table initialization (R9) and the
       epoch after a cold reset. Forwards are served before each reset, so
       that the round-robin picks are away from their reset state, and a
       request and a forward wait for the first credits after the release.
       Last, a mesh reset of 30 cycles swept over a ``THRESHOLD`` write in
       steps of 0.374 ns, off every clock edge, from the edge that samples the
       request to 3 ns past the rise of ``reg_ack`` (89 trials). Each must read
       back the written value, or the reset value where ``reg_ack`` rose first.
     - 23,719
     - 0.76 s
   * - ``+test=reg_reset``
     - Register-port reset during a write and with a request left high, with
       misses and forwards in flight, mesh reset during a write, and an access
       in the first cycle after each reset (R7). Then ``mesh_cold_rst_n``
       alone, with a register read across it and a request and a forward
       sampled at the first edge after its release. Port resets after a read
       and after a refused read, with ``reg_rdata`` and ``reg_error`` at 0
       until the next access, and a mesh reset with ``test_mode`` high, which
       must leave the registers and the port alone.
     - 7,531
     - 0.43 s
   * - ``+test=ecc``
     - A single error on each of the 277 stored bits of a forward staging word,
       double and triple errors, correction off, 4,100 uncorrectable forward
       words, and faults in the fill staging buffer (R8).
     - 64,042
     - 3.78 s
   * - ``+test=regs``
     - Reset values, writable bits, bad addresses, the threshold and enables at
       work, parity errors injected into the banks, and dropped updates. Last,
       ``FWD_CORRECTED`` driven to 0xFFFE, across the limit and on beyond it,
       then cleared by a write (see Coverage).
     - 171,389
     - 10.82 s
   * - ``+test=random +seed=1``
     - Mixed requests and forwards to 40 lines against the model, with random
       answers, ``NACK``, poison and mesh-stop stalls.
     - 6,057
     - 0.47 s
   * - ``+test=random +seed=2``
     - The same with another seed.
     - 6,039
     - 0.59 s

``make bench`` runs the same set in the simulator and writes one log per run
into ``build/tb``. ``make bench-depth48`` runs the bench at a tracker depth of 48
with 48 back-to-back misses (R11), outside the sign-off.

An assertion that fails in the RTL does not stop the run, and the bench may
still print ``BENCH PASS`` last. Both targets therefore pass a run only when
the simulator exits with 0, the log ends in ``BENCH PASS`` and no line of it
reports a failed assertion, an ``$error`` or ``BENCH FAIL``. The simulator's
own message patterns stand in the tools include, beside its command lines.
``make bench-log-selftest``, a CI step, checks this judgement on three logs
in ``tools/log_excerpts`` that end in ``BENCH PASS`` after a failed
assertion, an ``$error`` and a ``BENCH FAIL``, and on one good log.

Fair service
============

The bench checks every bound of the interface specification's section Fair
service in every run, on every forward and every request. The mesh stop
already sees each event at the edge at which it is sampled, so the start and
end events are taken there:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Wait
     - Starts at
     - Ends at
   * - forward ``NACK``
     - ``SNP_MISS`` sampled on ``rsp_in``
     - its ``NACK`` on ``rsp_out``
   * - forward reader
     - credit pulse of the second ``SNP_DATA`` beat on ``dat_in``
     - ``DATA`` beat 1 on ``dat_out``
   * - ``HOME_REQ`` reissue
     - ``NACK`` from the owner or home sampled on ``rsp_in``
     - the reissued ``HOME_REQ``
   * - new request
     - credit pulse of the ``LOCAL_READ`` on ``req_in``
     - its ``HOME_REQ`` or ``PRED_REQ``
   * - fill reader
     - credit pulse of the second ``DATA`` beat on ``dat_in``
     - ``FILL`` beat 1 on ``dat_out``
   * - release
     - ``NACK`` or ``COMP`` of the entry that holds the forward
     - the forward's ``SNOOP``

For each output credit stream the bench keeps the credit pulses and flits
counted from the last release of ``mesh_rst_n`` and counts the edges at which
the stream is open. A wait counts the open edges of the stream that carries
its end event, and the release counts other ``SNOOP`` flits instead. The
input credit pulses are matched to the sampled flits in order, after the
slots announced at reset. A new request's stream is known only when its
lookup decides, so it fails early only when it has passed its bound on both
``req_out`` and the network class of ``snp_out``. A wait fails the run as soon
as its count passes the bound, without waiting for the end event, and a mesh
reset drops every open wait. Each run prints the number of waits and the
largest count of each pick.

The cases below are aimed at one pick each. Each prints its own waits at that
pick and fails when none of them counted more than 1:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Case
     - Run
     - What it does
   * - ``credits_withheld`` on ``rsp_out``
     - ``forward_burst``
     - ``SNP_MISS`` answers while ``rsp_out`` has no credit, so the ``NACK``
       slot is full and forward entries wait (forward ``NACK``)
   * - ``fair_release_full``
     - ``nack``
     - every request entry holds a forward while all 32 forward entries are
       busy, and the held forwards become ready by ``COMP`` or ``NACK``
       (release)
   * - ``fair_request_nack_rate``
     - ``nack``
     - 160 new requests at the full rate of ``req_in``, half to predicted
       lines, every one answered ``NACK`` first (``HOME_REQ`` and new request)
   * - ``fill_beats_out_of_order``
     - ``races``
     - the beats of 24 lines in a shuffled order, beat 1 first in every other
       line (fill reader)
   * - ``fair_mesh_reset``
     - ``mesh_reset``
     - a mesh reset with ``rsp_out`` credits left at the agent, then the
       ``rsp_out`` announcement withheld for 150 cycles while forwards are
       answered ``SNP_MISS`` (forward ``NACK``)

The ``FWD_CORRECTED`` stream at the end of ``regs`` is the long case. It sends
a forward whenever the mesh stop holds a ``snp_in`` credit, with no limit on
the forwards in flight, and eight requesters rotate through all 1,024
transaction IDs, so an ID comes round after 8,192 forwards. The stream no
longer skips an ID that is still live: it fails the run instead, since the
bounds rule that out. On release 1.2 the forward reader's fixed priority
failed this run at cycle 18,727, the first wait passing 347 edges, and the
``NACK`` storm of ``nack`` failed the ``HOME_REQ`` bound at cycle 2,727.

Service order
-------------

Every run also checks the order in which the ``HOME_REQ`` and ``PRED_REQ``
picks serve their waiting entries. The low six bits of the transaction ID are
the entry, so the pins show each pick's order. Each kind leaves in the order in
which its slot was filled. The slot has two places, so a flit was picked only
after the flit two places ahead of it had left the slot, and the pick saw the
entries that waited at the edge at which that flit was on the pins, or later.
We therefore take two flits of one kind in a row, A and then B, and every entry
that was known to wait when A was picked and leaves after B. That entry waited
at both picks, so neither A nor B was a new request that went straight into
the slot, and B must be the first waiting entry after A. The waiting entry must
not lie between A and B, counting upward from A and wrapping. The pins show
an entry as waiting from these edges:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Wait
     - Known from
   * - new ``PRED_REQ``
     - its ``NOTICE`` on ``rsp_out``, or the first ``HOME_REQ``, ``PRED_REQ``
       or ``NOTICE`` of a later lookup
   * - new ``HOME_REQ``
     - the first flit of a later lookup, since lookups take their entries in
       their order on ``req_in``
   * - reissued ``HOME_REQ``
     - four edges after the ``NACK`` is sampled on ``rsp_in``. The agent marks
       the entry two edges after it, and we keep two edges of margin.

A wrong order fails the run at once. Entries that the pins don't yet show as
waiting are left out, which only makes the check weaker. Nothing bounds when
the first two picks after a mesh reset were made, so the reset position of the
picks is not checked. Each run prints the number of checks of each kind and
how many of them crossed the wrap. Nearly all come from ``nack``, with about
1,950 ``HOME_REQ`` checks and 135 ``PRED_REQ`` checks. ``forward_burst`` and
``two_agents`` add a few, and the random runs make none, because their slots
never back up.

``pred_order_wrap`` trains 32 lines to one owner and withholds the network
credits of ``snp_out`` while every entry takes a predicted request. Eight
``PRED_REQ`` fill the mesh stop's slots and two the agent's slot, and the other
entries wait. The mesh stop then returns a credit every third cycle, and each
entry that completes takes a new predicted request at once, which waits behind
the others, until 96 requests have been served. The pick thus goes round the
tracker several times. The case fails unless every entry was checked while
waiting and some check crossed the wrap. It makes 135 checks, 4 of them across
the wrap.

Figures
=======

Each run prints ``FIGURE cycles N``, and the sign-off takes the others from the
run that prints them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 46 14

   * - Figure
     - Run
     - Measured as
     - Result
   * - ``fill_gbps``
     - ``workload``
     - 256 lines delivered to the cluster after the first 32, per cycle, times
       64 bytes over the run's ``+period_ns`` (1.111 ns at 900 MHz, 1.000 ns
       in the 1.0 GHz grade's runs)
     - 14.40, and 16.00 at 1.000 ns
   * - ``forward_gbps``
     - ``workload``
     - the same for lines returned to requesters
     - 14.40, and 16.00 at 1.000 ns
   * - ``lookups_per_cycle``
     - ``lookup_burst``
     - 72 lookups in three bursts of 24, over the cycles they took to enter
     - 1.000
   * - ``forwards_per_cycle``
     - ``forward_burst``
     - 72 forwards in three bursts of 24, over the cycles they took to enter
     - 1.000
   * - ``lookup_cycles``
     - ``lookup_burst``
     - the largest latency of a lone lookup (see below)
     - 7

The lookup latency counts ``mesh_clk`` cycles from the cycle in which the
``LOCAL_READ`` is on the ``req_in`` pins to the cycle in which its ``HOME_REQ``
or ``PRED_REQ`` is on the output pins. A ``LOCAL_READ`` sampled at edge 0 drives
its request from edge 6, which makes seven cycles. The figure comes only from
lookups that are alone in an idle agent, with every credit home. There are 16 of
them, one miss read from its bank and one predicted hit on the row just trained
in each of the eight banks, and each must take exactly seven cycles. The lookups
of the bursts must also take seven, but they do not count towards the figure.
The ``NOTICE`` of a predicted lookup leaves one cycle after its ``PRED_REQ``,
eight cycles after the ``LOCAL_READ``. The interface specification bounds only
the request, so the run prints the ``NOTICE`` latency on a line of its own and
leaves it out of the figure.

Mutants
=======

The sign-off draws 30 mutants over the whole RTL and 20 more in the control
logic (``signoff run signoff/inveruno_cfa.toml --only mutants``, default seed).
Before the cases below were added, eight of them survived. Each now fails the
run named in the table.

.. list-table::
   :header-rows: 1
   :widths: 8 36 20 36

   * - Mutant
     - Change
     - Run
     - Case that catches it
   * - 13
     - ``u_dat_tx``: the urgent source never goes ahead
     - ``two_agents``
     - both ``dat_out`` classes held, ``FILL`` sent last, the fill staging
       output queue full with a read waiting. One credit back to each class in
       one cycle, and ``FILL`` must leave first.
   * - 95
     - ``u_dat_tx``: the round-robin pointer moves only when nothing is granted
     - ``two_agents``
     - the same with ``DATA`` sent last and no fill backlog, so ``FILL`` must
       leave first. A third case, ``FILL`` sent last, expects ``DATA``.
   * - 29
     - request tracker: entry 21 never marked done
     - ``nack``
     - every entry holds a forward, so entry 21 never releases its own
   * - 102
     - request tracker: entry 4 takes a ``NACK`` after beat 1
     - ``nack``
     - a ``NACK`` between beat 1 and beat 0 in every entry must be dropped, and
       the mutant reissues ``HOME_REQ``
   * - 110
     - forward tracker: beat 1 also sets entry 3's beat 0 flag
     - ``forward_burst``
     - lines answered beat 1 first in every entry. Entry 3 then drops its
       beat 0 and never completes.
   * - 101
     - ``u_snp_rx``: a flit is pushed into a full buffer
     - ``forward_burst``
     - the ``snp_in`` buffer filled behind a full forward tracker. The mutant
       returns a sixth credit.
   * - 99
     - ``u_dat_rx``: the input register does not hold its flit while the buffer
       is full
     - ``nack``
     - 14 ``NACK`` in a row while cache fills arrive. A fill update that meets a
       ``NACK`` update waits, and ``DATA`` waits with it while the ``NACK`` keep
       coming, so the ``dat_in`` buffer fills up. The mutant loses a beat.
   * - 98
     - ``FWD_UNCORRECTABLE`` bit 12 stuck at 0
     - ``ecc``
     - 4,100 forward words read with a double error. The counter reads 0x100F
       with the earlier faults, and the mutant gives 0xF.

The counter has no preload, so bit 12 needs 4,096 real events. Each of these
forwards has a double error on beat 0, and we move the injected fault to the
next line only after the faulty word has left the agent. Exactly one read then
meets each fault, at about twelve cycles a line. This makes ``ecc`` the longest
run, about 50,000 of its cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Before
     - After
   * - all modules (30 drawn)
     - 28 caught, 93.3%
     - 30 caught, 100%
   * - control logic (20 drawn)
     - 14 caught, 70%
     - 20 caught, 100%

No mutant of the draw survives. The sign-off replaced four of its first picks.
Three in the control group change no output, as it proved, and we agree from the
RTL:

* 103, ``'!full'`` stuck at 0 in the slot write of ``u_rsp_rx``. Every response is
  taken from the head at once, so a flit is pushed only when the buffer already
  holds one. The buffer therefore stays empty and its slots are never written or
  read.
* 104 and 108, ``~candidates`` stuck in ``u_req_tx``. That sender has one source,
  so the one-bit grant ``candidates & (~candidates + 1)`` equals ``candidates``
  whatever the second operand is.

Mutant 17 (all modules) was set aside by the sign-off's rule for clock gates. It
inverts the test enable of a write-data clock gate in the fill staging buffer,
which only keeps that register clocked. The register then reloads the head of
the write queue every cycle, but the macro writes it only in the cycle after a
write is taken, and in that cycle it holds the same word as with the gate.

A later draw left one more survivor, bit 14 of the next mask of the
``PRED_REQ`` pick inverted (``u_pred_pick``, the value loaded into ``above``).
The bounds hold with it, and only the order shows it, so the service order
check and ``pred_order_wrap`` were added (see Fair service). With that bit
inverted in a copy of the RTL, ``nack`` fails at cycle 5,696 in the simulator,
where entry 15 follows entry 13 while entry 14 waits. The same change in the
``HOME_REQ`` pick (``u_home_pick``) fails ``nack`` at cycle 2,635 in the
``NACK`` storm, where entry 14 follows entry 15 while entry 0 waits. The other
eleven runs pass on both copies.

Coverage
========

The runs reach 926 of 926 RTL lines and 450 of 450 branches. The last branch
to be covered was the saturation of the error counters at 0xFFFF (``cfa_regs``,
``count_up``), which takes 65,536 events of one kind. Every counted event needs
a line, a lookup or a ``NACK`` to pass through the agent, so the staging
counters, at two words a line, are the fastest to drive. We use
``FWD_CORRECTED``.

At the end of ``regs`` we inject a single-bit fault into every word that the
forward staging buffer reads, switch training off so that nothing is dropped
and counted on the way, and stream forwards at the full rate of a line every
four cycles. After 32,767 lines the counter must read 0xFFFE. One more line
takes it to 0xFFFF and then into the saturating branch, 200 more lines must
leave it there, and after a write it must read 0 and count 20 for the next 10
lines. The stream takes about 134,000 of the run's cycles. Without the
saturation the counter reads 0 after the crossing line, which the run reports.


Release 1.2 bench
=================

The bench of release 1.2 is part of the ECO's patch (``eco/bank_predict_en.patch``),
so that the bench in ``tb/`` goes on testing release 1.1. It was written from
the interface specification's sections on the bank prediction enables and on
when a write takes effect, by someone other than the author of the RTL change.
The model's register state holds all twelve bits of ``CONTROL``, and the
earlier runs write the bank field wherever they write ``CONTROL``, so that
every bank keeps predicting where a run expects it.

A monitor follows the register port at each ``reg_clk`` edge and works out the
landing edge *W* of every write as the specification defines it. The model
takes the new values from *W*, and the scoreboard judges each lookup on the
values of its own L3 cycle. The monitor fails the run if a ``mesh_clk`` and a
``reg_clk`` edge ever coincide. The bench drives the register port one
nanosecond after the ``reg_clk`` edge, because Verilator, which the sign-off
uses, applies the nonblocking assignments of a task at once and would make the
port and the monitor see a request at different edges.

The sign-off takes at most twelve runs, so the four new tests follow two of
the earlier runs, each after a fresh power-up:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - New tests after the run's own
   * - ``+test=regs``
     - ``bank_disable``: four confident lines in every bank, each bank
       disabled alone under one lookup per cycle, with predictions and home
       requests counted per bank. The disabled bank sends every lookup home
       and the other seven predict each one to its owner. A parity fault in the
       disabled bank adds to ``PARITY_ERRORS``, and a line retrained while its
       bank is disabled predicts its new owner once the bank is enabled again.
       ``bank_global``: ``predict_en`` at 0 with every bank enabled, and at 1
       with every bank disabled, both with confident lines present.
       ``bank_landing``: for every bank, a write that clears its bit and one
       that sets it, with a lookup of that bank captured in every cycle from
       *W* - 10 to *W* + 5, each judged against the specification's table.
       The run fails unless the captures at *W* - 5 to *W* - 2 were made and
       no lookup stalled.
   * - ``+test=reg_reset``
     - ``bank_reset``: the field at a value other than 0xFF before each reset
       alone, ``reg_rst_n`` in mid-traffic, ``mesh_rst_n`` with traffic that
       the reset abandons, ``mesh_cold_rst_n`` with nothing in flight, and both
       mesh resets together, with a register access in the first cycle after
       each reset ends.


The draw on the repaired register port left two survivors, both caught by
cases in ``reg_reset``:

* 92 (control), ``accept`` inverted as the load condition of ``reg_rdata`` and
  ``reg_error``. The mutant loads them in every cycle but the acknowledge, and
  while ``reg_ack`` is high the value is the same, so it shows only where
  ``reg_ack`` is low. The specification has both go to 0 at a port reset, so a
  port reset after a read of ``CONTROL`` and after a refused read must leave
  them at 0 until the next ``reg_ack``. The mutant gives ``reg_rdata`` 0xfff at
  cycle 441 in the simulator.
* 2 (all modules), ``~test_mode`` stuck at 1 in the register port's reset
  synchronizer of ``mesh_rst_n``, which no run could show while the testbench
  tied ``test_mode`` low. With ``test_mode`` high the synchronizers hold their
  resets released, so a write and a read-back with ``mesh_rst_n`` low must
  complete and keep their value. With the mutant the port waits for the reset
  and the read gives 0x0 for 0x6b7 at cycle 9,726.

The same mutant in the synchronizers of ``reg_rst_n`` and ``mesh_cold_rst_n``
would still survive, because no run asserts those resets with ``test_mode``
high.
