Run 034: whole sign-off of run 033
==================================

``signoff run signoff/inveruno_cfa.toml -j 8 --record``, both modes, all five
corners, DRC and LVS, on run 033 (commit 21a5e0f, the testbench with the new
mutant tests in progress). It took 94 minutes, the constraint audits last.

::

   FAIL  drc          3 of 4 items passed, 3154 s
         fail pending/rule/M8.S.5: nothing fails under the pending row
              inveruno_cfa:drc:rule/M8.S.5: remove the row
         note: the deck ran on 96 of the die's 480 windows; --seed draws others
   SIGNOFF FAIL inveruno_cfa (not signed off): 27 passed; failed: drc; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every check passed but DRC, and DRC failed only because the pending row of
the ``M8.S.5`` marker had nothing left to match: the deck found no violation
(``drc_violations`` 0, the stock blocks' classes aside). The row and the rows
of the routed utilization and the SRAM clock lead have gone from
``signoff/pending``. ``--record`` wrote the run's figures to
``runs/signoff.csv``.

Figures
-------

=================================  ==============  ==============
Figure                             Run 026         Run 034
=================================  ==============  ==============
die                                49,385 um2      45,234 um2
utilization (cells, taps, macros)  49.5%           52.5%
setup at SS_aged                   62.9 ps         64.0 ps
hold at FF_aged                    9.6 ps          9.8 ps
clock skew, mesh_clk               not kept        32.8 ps
IR drop, worst rail                1.66%           1.66%
workload power                     78.1 mW         77.7 mW
mutants, all and control           28/30, 14/20    100%, 100%
DRC markers beyond stock classes   1               0
=================================  ==============  ==============

Worst slack in ps per mode and corner (``scripts/timing_table.tcl``):

=======  ==========  =========  ===========  ==========
corner   func setup  func hold  shift setup  shift hold
=======  ==========  =========  ===========  ==========
SS       128.0       27.4       356.8        27.4
SS_aged  64.0        27.4       314.1        27.4
FF       356.8       9.8        743.3        9.8
FF_aged  345.6       9.8        723.5        9.8
TT       285.4       17.0       605.3        17.0
=======  ==========  =========  ===========  ==========

The pin-order check, written for the hand-off, then found the 658 west pins of
the north edge running 1.4 um past the middle, into the ``dat`` half. Run 035
places each group over its own half and is the layout that the closing
sign-off reads, so the figures of run 034 are superseded by it.
