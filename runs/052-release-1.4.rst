Run 052: release 1.4 with the release bars
==========================================

We cloned commit 24f146c, the commit of release 1.4, into an empty folder,
linked its ``build/`` to an empty scratch folder, and ran ``make signoff
SIGNOFF_RUN_FLAGS=--release SIGNOFF_RUN_JOBS=12`` with 8 layout threads. It
rebuilt the grade libraries, synthesis, the layout to GDS and the hand-off
views, ran the whole sign-off with the release bars and then the project's
own checks, in 95.8 minutes. The verdict::

   SIGNOFF PASS inveruno_cfa: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed, ``rebuilt`` passed 8 of 8 (the committed views equal the
fresh build), ``goals`` 10 of 10 and ``record`` 21 of 21: every figure that
run 051 wrote to ``runs/signoff.csv`` came out again within its tolerance.
The routed DEF equals run 051's byte for byte (SHA-256
``0d95c3a9c0d689d1``), so the timing table, the cell classes and the
figures of run 051's record hold for this run too. Every own check passed:
``make signoff`` ended with exit 0.

What was kept: the verdict lines above, the DEF checksum and the exit code.
The run's full log lived in its scratch folder, which did not outlast the
machine, so this record quotes no other line of it; run 051's record quotes
the same checks on the same DEF.

What was not run: the DRC deck on the other 384 of the die's 480 windows.
