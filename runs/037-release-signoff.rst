Run 037: release sign-off of commit d1e0c56
===========================================

A fresh clone of commit d1e0c56, with no ``build/`` folder, ran ``make
signoff SIGNOFF_RUN_FLAGS=--release``: everything to GDS, the hand-off views,
the whole ``signoff run`` with the release bars and ``-j 8``, and the
project's own checks. Since run 036 only the CI recipe, the option for the
release bars, the comments of the layout settings and the documents had
changed, and the run built the same DEF as run 036.

::

   PASS  rebuilt      8 of 8 items passed, 15 s
   PASS  sdc          23 of 23 items passed, 4491 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release (``"release": true``). The own checks
passed as in run 036::

   check_floorplan: 0 misses
   check_clock_layers: 2179 trunks checked, 0 misses
   XCHECK PASS
   SCAN PASS 16 chains, 8257 shifts
   VT SHARE PASS: SLVT 0.80% of 84672 cells, limit 25.00%
   check_utilization: 0 misses
   check_clock_gating: 0 misses
   cell_classes: 777652 instances in 13 classes, 0 misses
   TIMING TABLE PASS
   check_pin_order: pass
   handoff views: pass
   handoff netlist: pass

make signoff ended with exit 0. The timing table equals run 036's to the tenth of a picosecond (setup +49.8
ps at ``SS_aged``, hold +10.9 ps at ``FF`` and ``FF_aged``). The sign-off took
75 minutes.

CI at commit 638201f, from a fresh clone with an empty ``HOME``, passed in 16
minutes 15 seconds, with the last constraint audits of this run beside it::

   ci: grade                      pass   2m02s
   ci: ci-early                   pass  12m52s
   ci: ci-signoff                 pass  14m13s
   ci: total                      pass  16m15s
