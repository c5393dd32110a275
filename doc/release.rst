======================
Inveruno-CFA releases
======================

Release 1.6
===========

Release 1.6 repairs the register port under a mesh reset. An access that
the mesh side had performed and acknowledged shortly before a mesh reset
could be acknowledged on ``reg_clk`` during the reset, and its write was then
lost to the reset, because the acknowledge and the reset reached ``reg_clk``
through separate synchronizers and the acknowledge could arrive one edge
first. Speed grades, outline, pins, pin order and the LEF are release 1.5's.

* The port takes the mesh reset from ``mesh_rst_n`` through a reset
  synchronizer of its own on ``reg_clk``, so ``reg_ack`` never rises during a
  mesh reset, and an access that the reset caught before ``reg_ack`` rose is
  sent again and performed on the reset values (plan, section Clocking).
* The testbench's ``reg_ack`` check fails on any rise during a mesh reset,
  and the ``mesh_reset`` run sweeps a reset over a register write in 89
  steps; 54 of them fail on release 1.5. Two cases in ``reg_reset`` catch the
  two mutants that the new RTL's draw first left alive (``doc/bench.rst``).
* The constraints hold ``scan_en`` by case analysis in both modes, as every
  step already did, and global route stops the flow when its route after
  repair leaves a place over capacity. M3 keeps back 0.3 of its capacity.
* The interface specification, the plan and the integration notes state the
  repaired port, the cycle in which an update takes ``train_en``, the
  ``SNOOP`` slot's hold on ``snp_in``, ``reg_clk`` stopping outside its
  reset, and the handshake's edges.
* The layout is new from synthesis (run 056).

Sign-off
--------

Release 1.6 is commit 88d4818, signed off by run 059 with the release bars.

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - Run
     - Commit
     - Command
     - Verdict
   * - 059
     - 88d4818
     - ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a fresh clone with
       no ``build/``
     - ``SIGNOFF PASS inveruno_cfa_1ghz: 30 passed`` and ``SIGNOFF PASS
       inveruno_cfa: 30 passed`` (not applicable: frozen, antenna, levels,
       faults); lock, rebuilt (15/15) and record passed; every own check
       passed

Run 059 rebuilt the same routed DEF as run 057, and its figures equal those
that run 057 recorded in ``runs/signoff.csv``.

Timing at both grades
---------------------

Worst slack in ps per corner and mode, fresh and aged, from ``make
timing-table`` on run 059's reports.

========  =======  ==========  =========  ===========  ==========
grade     corner   func setup  func hold  shift setup  shift hold
========  =======  ==========  =========  ===========  ==========
900 MHz   SS       200.9       26.2       448.3        26.2
900 MHz   SS_aged  164.8       25.6       410.3        25.6
900 MHz   FF       383.8       9.2        788.8        9.2
900 MHz   FF_aged  373.5       9.2        770.7        9.2
900 MHz   TT       319.7       15.9       668.4        15.9
1.0 GHz   SS       106.4       26.2       337.3        26.2
1.0 GHz   SS_aged  53.8        25.6       299.3        25.6
1.0 GHz   FF       322.8       9.2        677.8        9.2
1.0 GHz   FF_aged  312.5       9.2        659.7        9.2
1.0 GHz   TT       258.7       15.9       557.4        15.9
========  =======  ==========  =========  ===========  ==========

Run 057's record compares the figures with release 1.5.

Open items
----------

None stands in ``signoff/pending``. Release 1.5's open items stay open. The
check-bit writes at 1.0 GHz end 24.4 ps over their 30 ps SRAM margin. The
``~test_mode`` mutants of the ``reg_rst_n`` and ``mesh_cold_rst_n``
synchronizers would survive, since no run asserts those resets in capture
mode, and the testbench's ``mesh_clk`` runs at 1.112 ns where it is asked for
1.111 ns, because half a period is rounded to whole picoseconds, so its
900 MHz rates read 0.09% high.

Release 1.5
===========

Release 1.5 is commit 5e5b539, signed off by run 055 with the release
bars at both grades. It adds a 1.0 GHz speed grade for the chiplet bin
whose die-to-die lanes run at 16 GT/s, with ``mesh_clk`` at 1.000 ns, the
mesh budgets scaled to 401 ps in and 450 ps out, and 16.0 GB/s in each
direction. The function, the RTL, the testbench (release 1.3's, locked),
the outline, every pin and the pin order are release 1.4's, so the 1.0 GHz
part drops into the chiplet floorplan unchanged.

* The constraints take the grade as a variable (``CFA_GRADE``, ``900mhz``
  or ``1ghz``), set by each sign-off configuration's modes and each set of
  hand-off views. The period, the two mesh budgets, the crossing bounds and
  the reset assertion follow it. Synthesis and layout take the 1.0 GHz
  grade.
* One database is judged by two configurations,
  ``signoff/inveruno_cfa.toml`` at 900 MHz and
  ``signoff/inveruno_cfa_1ghz.toml`` at 1.0 GHz, which share the
  implementation file ``signoff/inveruno_cfa_shared.toml``. The grade's
  design description (``designs/inveruno_cfa_1ghz.json``) gives ``mesh_clk`` a
  target of 1.000 ns and runs the bench with ``+period_ns=1.000``.
* Release 1.4 timed at 1.0 GHz missed by 53.2 ps at ``SS_aged`` on 911
  endpoints (run 053). Every class came from mappings and sizes that
  synthesis and repair had chosen for area while the paths met at 900 MHz,
  so no RTL change was made: the layout at the grade closed every class,
  the nearest 20.5 ps over its SRAM margin, with 6.5 um2 fewer cells than
  release 1.4 (plan, section Speed grade).
* Review 9.1 to 9.9 of the plan's section came before the release's
  sign-off.
* ``make signoff`` runs both configurations, one after the other, on the
  one database, then every own check, among them ``make check-lef-pins``, which
  holds the hand-off LEF's 1,420 pins to release 1.4's. CI runs the source
  checks and the early sign-off of both configurations.
* The hand-off views cover both grades: one LEF, and Liberty per corner and
  SDC per mode for each grade. The timing tables of both grades are below.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - Run
     - Commit
     - Command, from a fresh clone with no ``build/``
     - Verdict
   * - 055
     - 5e5b539
     - ``make signoff SIGNOFF_RUN_FLAGS=--release``, with the release bars
     - ``SIGNOFF PASS inveruno_cfa_1ghz: 30 passed; not applicable: frozen,
       antenna, levels, faults`` and ``SIGNOFF PASS inveruno_cfa: 30 passed;
       not applicable: frozen, antenna, levels, faults``; lock, rebuilt
       (15/15), goals and record passed in both, the routed DEF equals run
       054's, and every own check passed
   * - 054
     - e4d3668
     - ``make signoff SIGNOFF_RUN_FLAGS=--record``
     - ``SIGNOFF PASS inveruno_cfa: 28 passed; not applicable: lock, frozen,
       antenna, levels, faults, record`` and the same for
       ``inveruno_cfa_1ghz``; every own check passed; the figures of both
       went to ``runs/signoff.csv``. ``lock`` had no locked copies beside the
       clone to compare

Run 055's first try ran the two configurations side by side, as run 054
had, and lost its 900 MHz run to the out-of-memory killer 6 minutes in, so
``make signoff`` now runs them one after the other (commit 5e5b539). Run
053 holds the trial and the layout round.

Release 1.4 still builds from its commit: a clean clone of 24f146c
rebuilt with ``make gds`` gives run 051's routed DEF byte for byte (run 053).

Against release 1.4
-------------------

==============================  ==================  ==================  ==================
Figure                          Release 1.4 (051)   1.5 at 900 MHz      1.5 at 1.0 GHz
                                                    (054)               (054)
==============================  ==================  ==================  ==================
``mesh_clk``                    1.111 ns            1.111 ns            1.000 ns
setup, ``SS_aged``              +57.8 ps            +160.3 ps           +50.5 ps
setup, ``SS``                   +120.0 ps           +184.1 ps           +104.5 ps
hold, ``FF`` and ``FF_aged``    +9.7 ps             +11.2 ps            +11.2 ps
hold, ``SS_aged``               +26.8 ps            +26.0 ps            +26.0 ps
workload power, ``TT``          61.77 mW            62.16 mW            65.26 mW
static IR drop, VDD and VSS     1.66%, 1.46%        1.66%, 1.46%        1.81%, 1.59%
fill and forward rate           14.40 GB/s          14.40 GB/s          16.00 GB/s
cells, taps apart               13,731 um2          13,724 um2          (one layout)
die                             44,893 um2          44,893 um2          (one layout)
utilization, routed             51.81%              51.79%              (one layout)
routed wire length              647,156 um          640,031 um          (one layout)
synthesis cells                 52,343              52,090              (one netlist)
placed cells                    75,252              74,595              (one layout)
SLVT share                      1.70%               2.91%               (one netlist)
flops, gated share              20,881, 95.2%       20,881, 95.2%       (one netlist)
lines, branches covered         957/957, 472/472    957/957, 472/472    957/957, 472/472
mutants                         30/30, 20/20        30/30, 20/20        30/30, 20/20
==============================  ==================  ==================  ==================

Release 1.4's setup at 1.0 GHz was -53.2 ps at ``SS_aged`` and +9.0 ps at
``SS`` (run 053). The routed cells by class against release 1.4 are in run
053's record: synthesized logic fell by 41.7 um2 and hold buffers by 29.1,
while resized logic, the clock tree and the scan-only buffers grew by 27.2,
30.4 and 17.1 um2.

Timing at both grades
---------------------

Worst slack in ps per corner and mode, fresh and aged, from ``make
timing-table`` on run 054's reports. The timing tables with the worst path
of each mode and corner are built into ``build/signoff/timing_table.rst``
and ``timing_table_1ghz.rst``.

========  =======  ==========  =========  ===========  ==========
grade     corner   func setup  func hold  shift setup  shift hold
========  =======  ==========  =========  ===========  ==========
900 MHz   SS       184.1       28.9       356.2        28.9
900 MHz   SS_aged  160.3       26.0       313.2        26.0
900 MHz   FF       364.4       11.2       741.4        11.2
900 MHz   FF_aged  352.8       11.2       720.9        11.2
900 MHz   TT       302.0       16.4       604.1        16.4
1.0 GHz   SS       104.5       28.9       245.2        28.9
1.0 GHz   SS_aged  50.5        26.0       202.2        26.0
1.0 GHz   FF       303.4       11.2       630.4        11.2
1.0 GHz   FF_aged  291.8       11.2       609.9        11.2
1.0 GHz   TT       241.0       16.4       493.1        16.4
========  =======  ==========  =========  ===========  ==========

The worst setup path at ``SS_aged`` of both grades is the check-bit write
from ``u_fill_stage.write_data[32]`` into ``u_fill_stage.u_check``, and the
worst hold path at ``FF`` and ``FF_aged`` runs between two ``l1_key`` bits of
the lookup.

Open items
----------

None stands in ``signoff/pending``. Release 1.5 leaves release 1.4's open
items open (below), since the bench is locked and the function unchanged,
and adds one: at 1.0 GHz the check-bit writes end 20.5 ps over their 30 ps
SRAM margin, which rests on the typical-only views. Computing the check bits
a stage earlier is the fallback, should real macro views take more.

Release 1.4
===========

Release 1.4 is commit 24f146c, signed off by run 052 with the release
bars. It takes 950 um2 of standard cells out of the layout, 6.5% of release
1.3's 14,681 um2, at the cause of each class, and shrinks the outline with
them to 298.512 x 150.390 um (44,893 um2, 1,320 um2 less). The block is one
of eight per chiplet, so the saving counts eight times. The function, full
scan in 16 chains and the clock gating stay, and the testbench is release
1.3's, locked.

* The timing-driven global placement keeps none of its own repair, and
  setup repair changes a few cells on failing paths, in margin steps of 10,
  25 and 45 ps at global route, instead of sizing every cell together.
  Repair buffers fell from 21,164 to 11,419.
* The placement stage builds the ``scan_en`` tree by location (about 1,100
  buffers, against 3,061 in chains up to 39 levels deep), and swaps an
  ``SDFHx1`` for an ``SDFHx2`` where that takes out the buffer behind it
  (1,329 flops). Scan flops may change size within their family.
* The tree under each clock gate starts on a ``BUFx4`` instead of a
  ``BUFx12f``; 2,038 gates drive eight flops or fewer. The clock tree class
  fell from 932.6 to 596.4 um2.
* The write line buffer keeps the update queue head's bank and one-hot
  select in registers (commit a8587a5), which takes release 1.3's worst path
  (35.5 ps, a bank clock gate's enable) to 185.4 ps. A formal proof holds
  both registers to the head in every case, the full queue included, which
  the bench never reaches.
* The outline is derived again from 13,800 um2 of cells at 52% and 2:1. A
  band under each staging macro and less capacity kept back on M4 and M5
  keep global routing free of places over capacity, the tree gets a
  repeater every 80 um, and a clock gate that the tree builder hung on a far
  leaf moves to a near one.
* Review 8.1 and 8.2 came before the layout closed.

The plan's section Area recovery gives each cause, fix and the saving its
trial expected beside what the layout saved, and run 050's record the 24
layout rounds.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - Run
     - Commit
     - Command, from a fresh clone with no ``build/``
     - Verdict
   * - 052
     - 24f146c
     - ``make signoff SIGNOFF_RUN_FLAGS=--release``, with the release bars
     - ``SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen,
       antenna, levels, faults``; lock, rebuilt (8/8), goals (10/10) and
       record (21/21) passed, the routed DEF equals run 051's, and every own
       check passed
   * - 051
     - 7add7d8
     - ``make signoff SIGNOFF_RUN_FLAGS=--record``
     - ``SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: frozen,
       antenna, levels, faults, record``; every own check passed; the
       figures went to ``runs/signoff.csv``

Run 050 (the 24 layout rounds) is the other record of this release; run
051's record gives its two failed tries.

Against release 1.3
-------------------

==============================  =====================  =====================
Figure                          Release 1.3 (048)      Release 1.4 (051)
==============================  =====================  =====================
synthesized and resized logic   3,785.5 um2            3,855.2 um2
scan flops                      7,606.6 um2            7,629.5 um2
scan-only buffers               507.0 um2              350.0 um2
clock tree                      932.6 um2              596.4 um2
hold buffers                    139.7 um2              173.6 um2
port buffers and ties           88.4 um2               79.9 um2
repair buffers                  1,621.2 um2            1,046.4 um2
cells, taps apart               14,681 um2             13,731 um2
die                             46,213 um2             44,893 um2
utilization, routed             52.42%                 51.81%
setup, ``SS_aged``              +39.0 ps               +57.8 ps
hold, ``FF_aged``               +8.5 ps                +9.7 ps
hold, ``FF``                    +11.1 ps               +9.7 ps
workload power, ``TT``          61.97 mW               61.77 mW
static IR drop, VDD and VSS     1.56%, 1.55%           1.66%, 1.46%
routed wire length              600,071 um             647,156 um
placed cells                    85,902                 75,252
SLVT share                      1.78%                  1.70%
lines, branches covered         947/947, 464/464       957/957, 472/472
mutants                         30/30, 20/20           30/30, 20/20
==============================  =====================  =====================

Open items
----------

Release 1.4 leaves these open, as the README does:

* the SRAM views are typical only, so macro paths, the SRAM clock lead, the
  IR drop and power are estimates, with no margin for a real macro faster
  than its view
* the DRC deck ran on 96 of the die's 480 windows
* two buffer levels stay below 337 of the 377 gate copies (design review
  5.1), and the derated clock tree arcs of the timing models have no
  read-back against the mean register arrival (5.3)
* the model writer's minimum period of ``mesh_clk`` differs from the timer's
  at the slow corners, for a reason not found; the models carry the timer's
* the bench checks the service order of the ``HOME_REQ`` and ``PRED_REQ``
  picks only, no test at the pins sees a pick's state right after a reset,
  ``fair_request_nack_rate`` passes with the fast path ignoring waiting
  entries (7.2), and above 32 entries the bounds hold only for lines whose
  beats arrive back to back (7.3)
* the bench never fills the update queue, so the full-queue case of the
  registered head bank rests on the formal proof alone
* the ``dat`` output registers, the dispatch decode and the tracker selects
  keep their buffer trees (weighed and not taken), hold buffers grew by 34
  um2, and the routed wire grew by 8%, not analysed

Release 1.3
===========

Release 1.3 is commit 74974ba, signed off by run 049 with the release bars.
It is a revision of the design, laid out anew,
not an ECO. Release 1.2's bank prediction enables are merged into the RTL,
the reference model and the bench, and every pick among tracker entries that
wait for service is round robin, with a bound on each wait that the interface
specification states (section Fair service) and the bench asserts in every
run:

====================  =========================================  ========
Pick                  Bound, in counted ``mesh_clk`` edges       As built
====================  =========================================  ========
forward ``NACK``      2 *N*\ :sub:`f` + 8                        72
forward reader        10 *N*\ :sub:`f` + 27                      347
``HOME_REQ`` reissue  2 *N*\ :sub:`r` + 7                        55
new request           2 *N*\ :sub:`r` + 9                        57
fill reader           12 *N*\ :sub:`r` + 28                      316
release               2 *N*\ :sub:`r` + 5 other ``SNOOP`` flits  53 flits
====================  =========================================  ========

Here *N*\ :sub:`f` is the 32 forward entries and *N*\ :sub:`r` is
``TRACKER_DEPTH``, 24 as built. In release 1.2 one line of a stream of 32,767
forwards waited 131,053 cycles; in release 1.3 the worst forward reader wait
of the bench is 157 counted edges, and 85 in that stream (run 047).

* ``rtl/`` holds the bank enables (commit a57d409). Release 1.2's patched
  netlist is proved equal to the merged RTL, and the bench passes with the
  patch's tests in it (run 046). ``eco/`` and the ECO's sign-off
  configuration left the project; the functional ECO scripts stay in
  ``flow/`` for the next change.
* ``cfa_pick_round_robin`` replaces the fixed-priority pick in six places.
  The ``HOME_REQ`` and ``PRED_REQ`` kinds have a round robin, a multiplexer
  and a turn each, and a new request takes its slot directly only while no
  entry waits for it. The allocation and hold picks stay fixed priority.
* The review of the change (design review 7.1 to 7.5) came before the RTL.
  The bench adds the bound checks, a check of the request picks' order, the
  32,767-line stream at the full rate with transaction IDs reused as early as
  the specification allows, a ``NACK`` storm, the cases the review named,
  and each reset alone with the picks away from their reset state.
* The pipeline model of ``make model`` releases held forwards round robin and
  lets the forward tracker refuse intake, so that two releases compete.
* Global routing ends with no place over capacity: M6 keeps every track, M2
  and M4 keep back less, and the band in front of the south pin row is kept
  half full by the placer. A scan chain ends on no flop that drives an output
  port, and each clock's minimum period in the timing models is the timer's.
* The four-state check of the routed netlist takes in ``scan_out``.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - Run
     - Commit
     - Command, from a fresh clone with no ``build/``
     - Verdict
   * - 049
     - 74974ba
     - ``make signoff SIGNOFF_RUN_FLAGS=--release``, with the release bars
     - ``SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen,
       antenna, levels, faults``; lock, rebuilt (8/8), goals (7/7) and record
       (21/21) passed, the routed DEF equals run 048's, and every own check
       passed
   * - 048
     - 60fbdd4
     - ``make signoff SIGNOFF_RUN_FLAGS=--record``
     - ``SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: frozen,
       antenna, levels, faults, record``; every own check passed but the
       views' read-back, on the models' minimum period, which 40936b7 mends;
       the figures went to ``runs/signoff.csv``

Runs 046 (the merge) and 047 (the bench before and after the change) are the
other records of this release.

Against release 1.2
-------------------

==============================  =====================  =====================
Figure                          Release 1.2 (045)      Release 1.3 (048)
==============================  =====================  =====================
setup, ``SS_aged``              +73.6 ps               +39.0 ps
hold, ``FF_aged``               +7.5 ps                +8.5 ps
hold, ``FF``                    +9.9 ps                +11.1 ps
workload power, ``TT``          62.63 mW               61.97 mW
static IR drop, VDD and VSS     1.56%, 1.55%           1.56%, 1.55%
die                             46,213 um2             46,213 um2
utilization, routed             52.08%                 52.42%
synthesis cells                 51,797                 52,317
placed cells                    85,733                 85,902
flops, gated share              20,709, 95.2%          20,870, 95.2%
SLVT share                      2.19%                  1.78%
routed wire length              633,064 um             600,071 um
global route, over capacity     7 (release 1.1's)      0
worst wait of a forward line    131,053 cycles         157 counted edges
lines, branches covered         928/928, 450/450       947/947, 464/464
mutants                         30/30, 20/20           30/30, 20/20
==============================  =====================  =====================

Setup keeps less margin than in release 1.2. The worst path at ``SS_aged``
runs from the owner table's update queue to a bank's clock gate, and the
picks' worst path has 58.3 ps on the same extracted wires (run 048).

Building release 1.2
--------------------

Release 1.2 builds from its own commit: check out e0c852e into a folder of
its own, link its ``build/`` to an empty scratch folder, and run ``make
signoff SIGNOFF_RUN_FLAGS=--release`` there. It rebuilds release 1.1's
database and the ECO on it, and signs off both. Its views are in that
commit's ``views/``, release 1.1's in ``views/release_1.1/``.

Open items
----------

Release 1.3 leaves these open, as the README does:

* the SRAM views are typical only, so macro paths, the SRAM clock lead, the
  IR drop and power are estimates, with no margin for a real macro faster
  than its view
* the DRC deck ran on 100 of the die's 496 windows
* the two buffer levels below most gate copies (design review 5.1), and the
  derated clock tree arcs of the timing models with no read-back against the
  mean register arrival (5.3)
* the model writer's minimum period of ``mesh_clk`` differs from the timer's
  at the slow corners, for a reason not found; the models carry the timer's
* the bench checks the service order of the ``HOME_REQ`` and ``PRED_REQ``
  picks only; the others are held by their bounds, and no test at the pins
  sees a pick's state right after a reset
* ``fair_request_nack_rate`` still passes with the fast path ignoring
  waiting entries, which no port-level bound at 24 entries can catch (7.2)
* above 32 entries the bounds hold only for lines whose beats arrive back to
  back (7.3)
* the release pick's wait depends on the cluster's answers, so its bound is
  counted in ``SNOOP`` flits, not cycles
* the layout keeps less setup margin than release 1.2's (+39.0 ps against
  +73.6 ps), and its timing moved by up to 50 ps between layout rounds


Release 1.2
===========

Release 1.2 is commit e0c852e. It adds ``CONTROL[11:4]``, a prediction
enable for each owner-table bank (interface specification, section Bank
prediction enables), as an ECO on the routed database of release 1.1. The RTL,
constraints, synthesis script and layout stages of release 1.1 are unchanged,
so ``make`` rebuilds release 1.1's database byte for byte, and the change lives
in ``eco/``: a patch of the RTL, the reference model and the bench that make
applies to a copy, two rectification modules, and the ECO stage
``flow/eco_function.tcl`` (plan, section Release 1.2 ECO).

Beside the ECO, the bench target now fails a run whose log holds a failed
assertion, an ``$error`` or ``BENCH FAIL`` anywhere, with a self-test on three
such logs, and the counters' saturation branch is covered, so the RTL's
branches are covered in full.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - Run
     - Commit
     - Command
     - Verdict
   * - 045
     - e0c852e
     - ``make signoff SIGNOFF_RUN_FLAGS=--release`` from a fresh clone with no
       ``build/``, both configurations with the release bars
     - ``SIGNOFF PASS inveruno_cfa_eco: 31 passed; not applicable: antenna,
       levels, faults`` and ``SIGNOFF PASS inveruno_cfa: 30 passed; not
       applicable: frozen, antenna, levels, faults``, every own check
       passing on both
   * - 044
     - 0e741c4
     - ``signoff run signoff/inveruno_cfa_eco.toml --record --only
       bench,size,placement,routing,power,slack,exceptions,constrained,sdc``
       on the ECO database of run 043
     - ``SIGNOFF PARTIAL inveruno_cfa_eco: 9 passed; not applicable:
       record``; the figures went to ``runs/signoff.csv``
   * - 043
     - 9317664
     - ``make eco-function`` and the whole ECO sign-off on the working tree,
       with the first version of the bench
     - ``SIGNOFF FAIL inveruno_cfa_eco: 26 passed; failed: bench, coverage,
       mutants, gatesim, record``; every layout, timing, deck and logic check
       passed, the bench failed two runs in Verilator, which 0e741c4 mends,
       and no figures were recorded yet

The ECO
-------

=============================  ==========================================
Figure                         Release 1.2 against release 1.1's database
=============================  ==========================================
cells added                    164: 16 registers, 35 cells of their cones,
                               28 of the two rectification modules, 8 port
                               buffers and 77 repair buffers
cells removed                  0
cells resized                  0
cells moved                    0
nets routed again              248 (sign-off's count)
congested places added         0; the incremental route reported none
router violations              0
=============================  ==========================================

Run 043's record gives the ECO's rounds with the lines that decided them.

Against release 1.1
-------------------

============================  ==================  ==================
Figure                        Release 1.1         Release 1.2
============================  ==================  ==================
setup, ``SS_aged``            +73.6 ps            +73.6 ps
hold, ``FF_aged``             +9.1 ps             +7.5 ps
hold, ``FF``                  +9.9 ps             +9.9 ps
workload power, ``TT``        62.61 mW            62.63 mW
static IR drop, VDD and VSS   1.56%, 1.55%        1.56%, 1.55%
die                           46,214 um2          46,213 um2
utilization, routed           52.04%              52.08%
SLVT share                    2.19% of 85,569     2.19% of 85,733
flops, gated share            20,693, 95.2%       20,709, 95.2%
scan chains                   15 of 1,375/1,376,  15 of 1,376/1,377,
                              53 on ``reg_clk``   61 on ``reg_clk``
synthesis cells               51,745              51,797
routed wire length            630,521 um          633,064 um
lines, branches covered       926/926, 449/450    928/928, 450/450
mutants                       30/30, 20/20        30/30, 20/20
============================  ==================  ==================

The worst hold path at ``FF_aged`` is now the register port's input
``reg_wdata[3]`` into ``port_wdata[3]``, at +7.5 ps. The eight new
``port_wdata`` flops joined the gated clock net of that flop, which now
carries 13 sinks and arrives later. The next are the new ``port_wdata[11:4]``
inputs and the new scan links into the ``bank_predict_en`` flops, which the
ECO's hold repair padded to +7.7 ps and more.

Building release 1.1
--------------------

Release 1.1 builds from this commit too: ``make gds`` and ``make
base-signoff`` give its database and its sign-off, which the release run
repeats beside the ECO's. From its own commit, check out 35ae4d2 into a
folder of its own, link its ``build/`` to an empty scratch folder, and run
``make signoff SIGNOFF_RUN_FLAGS=--release`` there. Its views stay committed
in ``views/release_1.1/``.

Open items
----------

Release 1.2 leaves these open, as the README does:

* the SRAM views are typical only, so macro paths, the SRAM clock lead, the
  IR drop and power are estimates, with no margin for a real macro faster
  than its view
* the DRC deck ran on 100 of the die's 496 windows of the ECO's layout
* the outline of release 1.1 and the two buffer levels below most gate
  copies (design review 5.1), and the derated clock tree arcs of the timing
  models with no read-back against the mean register arrival (5.3)
* release 1.1's global route leaves 7 places one track over capacity, which
  the router clears; the ECO's incremental route adds none
* the forward tracker's reader can keep a higher entry waiting under
  forwards at the full rate, with no bound in the specification (6.8)
* the rectification modules are written from the RTL change, since no tool
  here computes a functional patch; the equivalence checks prove the result
* the four-state check on the ECO netlist leaves ``scan_out`` out and
  passes that netlist even with every reset released from time 0, so its
  bad input is a forced unknown ``reg_error``


Release 1.1
===========

Release 1.1 is commit 35ae4d2. It is the block's first power recovery and
takes the corrections that a review of release 1.0's hand-off found:

* each owner-table bank is clocked through its own clock gate, opened by the
  bank's access, since the macro draws its clock energy on every edge
  whatever its enable says
* the enables that carry a synchronous reset are gated, once ``test_mode``
  has an input delay for synthesis, and data registers that are read only
  under a valid bit load only under it
* the clock-tree stage copies every clock gate with more than 24 flops by
  location, so that fewer tree levels lie below the gates, and keeps hold
  buffers off setup-critical fanouts
* ``mesh_clk`` is an M7 clock pin at the x of its tree root, and both clock
  pins are clock pins in the abstract
* every arc of each timing model carries its corner's derates, and the
  read-back fails when an aged arc is not slower than its fresh one
* the timing table names the worst setup and hold path of every mode and
  corner

The RTL changes after freeze each have the power review of release 1.0 as
their reason. The locked testbench passes on the new RTL unchanged, the
netlists are proved equal to it, and coverage and mutants stay at their bars.

=================================  ==========================================
Change                             Registers
=================================  ==========================================
``cfa_owner_table``                a clock gate per bank, enable ``bank_ce``;
                                   ``row`` loads only after a bank read
``cfa_req_tracker``                ``upd_*`` with ``train_valid``; the
                                   training selection with a NACK, a waiting
                                   update or DATA at hand; ``f2_*`` with
                                   ``f1_valid``; the F2 hold assertion with
                                   ``f2_valid``
``cfa_fwd_tracker``                ``miss_q_entry``, ``served_entry`` and
                                   ``upd_*`` with their valid bits
``cfa_regs``                       the event counters behind a gate opened by
                                   reset, a port access or an event
constraints                        an input delay on ``test_mode`` for
                                   synthesis
=================================  ==========================================

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - Run
     - Commit
     - Command, from a fresh clone with no ``build/``
     - Verdict
   * - 042
     - 35ae4d2
     - ``make signoff SIGNOFF_RUN_FLAGS=--release``, with the release bars
     - ``SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen,
       antenna, levels, faults``, every own check passing
   * - 041
     - 35ae4d2
     - ``make signoff SIGNOFF_RUN_FLAGS=--release``, with the release bars,
       in a clone without the locked copies beside it
     - ``SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: lock, frozen,
       antenna, levels, faults``, every own check passing; not the release
       run, since ``lock`` compared nothing
   * - 040
     - 372cd27
     - ``make signoff SIGNOFF_RUN_FLAGS=--record``
     - ``SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: frozen,
       antenna, levels, faults, record``, every own check passing

Run 040 wrote its figures to ``runs/signoff.csv``, which commit 35ae4d2 adds.
Between the two commits only the clock-tree stage's check of the SRAM lead
window and documents changed, and the check leaves the layout as it was (the
rebuilt tree and routed DEFs equal run 039's). Run 042 is the release run:
it compared the testbench, the reference model, the SRAM models and the
limits with their locked copies, the 21 recorded figures with
``runs/signoff.csv`` and the committed views with its fresh build, and all
were equal or within their bounds. Run 041 ran the same command in a clone
that had no locked copies beside it, so its ``lock`` check compared nothing;
it passed everything else, and its routed DEF equals run 042's byte for byte.
Runs 040, 041 and 042 record the verdict lines, the timing per corner with
the worst paths, the project's own checks and the read-back of the views.
``make ci`` passed on a clean clone of b7700f0 in 16 minutes 16 seconds.

Against release 1.0
-------------------

==================================  ===================  ===================
Figure                              Release 1.0 (037)    Release 1.1 (040)
==================================  ===================  ===================
workload power at ``TT``            77.88 mW             62.61 mW
clock (tree and gates)              7.56 mW              9.04 mW
sequential                          6.25 mW              5.12 mW
combinational                       4.33 mW              4.35 mW
macros, Liberty                     30.74 mW             15.10 mW
macros, stated                      29.00 mW             29.00 mW
flops behind clock gates            18,468 (89.2%)       19,705 (95.2%)
setup at ``SS_aged``                +49.8 ps             +73.6 ps
hold at ``FF_aged``                 +10.9 ps             +9.1 ps
static IR drop, VDD and VSS         1.66%, 1.46%         1.56%, 1.55%
cells after synthesis               51,362               51,745
cell area (sign-off)                14,279 um2           14,510 um2
die                                 299.70 x 150.93 um   302.94 x 152.55 um
routed utilization                  52.66%               52.04%
SLVT share                          0.80%                2.19%
coverage, lines and branches        100%, 99.8%          100%, 99.8%
mutants, all and control            30 of 30, 20 of 20   30 of 30, 20 of 20
==================================  ===================  ===================

The clock rose by 1.48 mW, for the 375 gate copies with the buffers below
them and the eight bank gates, which clock in every cycle. Runs 038 and 040
give the split by class, and the plan the cells and area by class.

The power figures hold the macros' own Liberty power and the stated macro
powers (29 mW for the twelve), which the sign-off adds to each instance, in
both releases. They rest on the typical-only macro views and are estimates.

The outline grew from 299.70 x 150.93 um to 302.94 x 152.55 um, so that the
larger cell area of the gate copies and repair routes at 52% (plan, Outline).
This is an interface change: every pin moves, and the pin table and the LEF
give the new places.

Hand-off views
--------------

The views are those of release 1.0's table below, built by ``make handoff``
and read back by ``make handoff-check``. In release 1.1 the abstract is
302.94 x 152.55 um and shows ``mesh_clk`` as an M7 clock pin, 0.16 um square,
in the middle of the south pin row, and ``reg_clk`` as an M7 clock pin of
signal width in the same row. Every arc of each timing model carries its
corner's derates, so an aged model is slower than its fresh one in every late
arc and check. The committed LEF, Liberty and SDC files equal run 040's fresh
build. The timing table of run 040 gives the worst setup and hold path of each
mode and corner.

Open items
----------

Nothing stands in ``signoff/pending``. What the release leaves open:

* Every path through an SRAM macro, the SRAM clock lead and the IR and power
  figures rest on typical-only SRAM views and the stated macro powers. Paths
  out of a macro keep 223.6 ps and paths into one 96.9 ps of setup slack at
  ``SS_aged`` on the flow's wires (run 039), against the 125 ps and 30 ps
  margins, and hold into the flops that a macro feeds has no margin for a
  real macro faster than its view.
* The DRC deck ran on three draws of 100 of the die's 496 windows: the
  sign-off's own, and seeds 7 and 11 on run 041's layout, each with its own
  output folder, all clean. The draws overlap, so at most 300 windows were
  checked.
* The gate copies keep two buffer levels below most of them, and with those
  buffers they made the outline grow, which moves every pin (design review
  5.1).
* The clock tree arcs of the timing models carry the corners' derates, and
  the chip must balance to the plain insertion; no read-back holds the arcs
  to the mean register arrival (design review 5.3).
* Global routing leaves 7 places one track over capacity, which the router
  clears.
* The bench target passes a run whose log ends in ``BENCH PASS`` even when
  assertions failed earlier in it.
* The counters' saturation branch is not covered (99.8% of branches).

Building release 1.0
--------------------

Release 1.0 builds from its own commit. Check out d1e0c56 into a folder of
its own, link its ``build/`` to an empty scratch folder, and run
``make signoff SIGNOFF_RUN_FLAGS=--release`` there. It needs the same tools
and nothing from later commits. During this release a fresh clone of
d1e0c56 ran ``make gds`` and gave run 037's routed DEF byte for byte. Its
whole sign-off was not run again.


Release 1.0
===========

Release 1.0 is commit d1e0c56. It holds the RTL frozen at commit 3b68e89
(``TRACKER_DEPTH`` 24), the layout flow that closed it, the constraints, the
testbench and the hand-off views under ``views/``. Later commits change only
documents and run records.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - Run
     - Commit
     - Command, from a fresh clone with no ``build/``
     - Verdict
   * - 037
     - d1e0c56
     - ``make signoff SIGNOFF_RUN_FLAGS=--release``, with the release bars
     - ``SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen,
       antenna, levels, faults``, every own check passing
   * - 036
     - 479e36d
     - ``make signoff``
     - ``SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen,
       antenna, levels, faults``, every own check passing

Between the two commits only the CI recipe, the option that passes the
release bars, the comments of the layout settings and the documents changed.
Both runs built the same layout (the DEFs are equal), and in both the rebuilt
check found the committed views equal to the fresh build and the record check
found the 21 recorded figures within their bounds. Runs 036 and 037 record
the verdict lines, the timing per corner, the project's own checks and the
read-back of the views. DRC also ran at seeds 7 and 11 on the same layout,
clean (run 036).

========================================  ==========================
Figure                                    Run 037
========================================  ==========================
setup at ``SS_aged``                      +49.8 ps (estimate)
hold at ``FF`` and ``FF_aged``            +10.9 ps
core, die                                 297.54 x 148.77 um, 45,234 um2
routed utilization                        52.66%
static IR drop, VDD and VSS (estimate)    1.66%, 1.46%
workload power at ``TT`` (estimate)       77.9 mW
cells after synthesis, after layout       51,362, 84,672
SLVT share                                0.80%
mutants, all and control                  30 of 30, 20 of 20
coverage, lines and branches              100%, 99.8%
========================================  ==========================

The power figure holds the macros' own Liberty power (30.7 mW) and the
stated macro powers (29 mW).

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, and ``make handoff-check`` reads each back with the open
tools. The integration notes describe each view and how it is made.

=============================  ============================================
View                           File
=============================  ============================================
layout                         ``inveruno_cfa.gds`` (SRAMs as empty cells)
abstract                       ``inveruno_cfa.lef`` (also in ``views/``)
timing models                  ``inveruno_cfa_CORNER.lib`` for ``SS``,
                               ``SS_aged``, ``FF``, ``FF_aged`` and ``TT``
                               (also in ``views/``)
netlist                        ``inveruno_cfa.v`` and
                               ``inveruno_cfa_physical.v`` (taps and fill)
parasitics                     ``inveruno_cfa.spef``
constraints                    ``inveruno_cfa_func.sdc``,
                               ``inveruno_cfa_shift.sdc`` (also in ``views/``)
pin order                      ``runs/pin_order.csv``
clock layers                   ``runs/clock_layers.png``
=============================  ============================================

The grade set-up script is ``scripts/grade_liberty.tcl``, and ``make grade``
runs it with its check.

Open items
----------

None stood in ``signoff/pending``. What the release left open:

* Every path through an SRAM macro, the SRAM clock lead and the IR and power
  figures rest on typical-only SRAM views and the stated macro powers. Paths
  out of a macro keep 191.0 ps and paths into one 43.9 ps of setup slack at
  ``SS_aged`` on the flow's wires, against the 125 ps and 30 ps margins, and
  hold into the flops that a macro feeds has no margin for a real macro
  faster than its view.
* The DRC deck ran on three draws of 96 of the die's 480 windows, so at most
  288 windows were checked.
* The ``mesh_clk`` pin lay on M5 below the trunk layers, 0.024 um wide and
  about 17 um west of the core's middle, marked as a signal pin (release 1.1
  moved it).
* 854 flops whose enable carries a synchronous reset stayed ungated, so 89.2%
  of the flops were behind a clock gate (release 1.1 gates them).
* The aged timing models had their fresh models' delays, which the read-back
  did not catch (release 1.1 derates every arc).
* The counters' saturation branch is not covered (99.8% of branches).
