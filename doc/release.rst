==================
Inveruno-CFA 1.0
==================

Release 1.0 is commit d1e0c56. It holds the RTL frozen at commit 3b68e89
(``TRACKER_DEPTH`` 24), the layout flow that closed it, the constraints, the
testbench and the hand-off views under ``views/``. Later commits change only
documents and run records.

Sign-off
========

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

Hand-off views
==============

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
==========

None stands in ``signoff/pending``. What the release leaves open:

* Every path through an SRAM macro, the SRAM clock lead and the IR and power
  figures rest on typical-only SRAM views and the stated macro powers. Paths
  out of a macro keep 191.0 ps and paths into one 43.9 ps of setup slack at
  ``SS_aged`` on the flow's wires, against the 125 ps and 30 ps margins, and
  hold into the flops that a macro feeds has no margin for a real macro
  faster than its view.
* The DRC deck ran on three draws of 96 of the die's 480 windows, so at most
  288 windows were checked.
* The ``mesh_clk`` pin may lie on M5 below the trunk layers, about 17 um west
  of the core's middle.
* 854 flops whose enable carries a synchronous reset stay ungated, so 89.2%
  of the flops are behind a clock gate.
* The counters' saturation branch is not covered (99.8% of branches).
