Run 041: release bars on 35ae4d2, without the lock comparison
=============================================================

We cloned commit 35ae4d2, the commit of release 1.1, into an empty folder,
linked its ``build/`` to an empty scratch folder, and ran ``make signoff
SIGNOFF_RUN_FLAGS=--release`` with 8 threads. It rebuilt the grade libraries,
synthesis, the layout, the GDS and the hand-off views, ran the whole sign-off
with the release bars and then the project's own checks, in 109 minutes. The
verdict::

   SIGNOFF PASS inveruno_cfa: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The sign-off printed ``lock`` as not applicable because the clone had no
locked copies of the testbench, the reference model and the limits beside
it, so it compared nothing there. This run is therefore not the release
run: run 042 repeats it with the locked copies in place. A run of the lock
check alone on this run's clone, with the locked copies added, passed::

   PASS  lock         3 of 3 items passed, 0 s

Every other line equals run 040's. ``record`` compared the 21 recorded
figures with ``runs/signoff.csv`` and passed, so power (62.61 mW), setup
(+73.6 ps at ``SS_aged``), hold (+9.1 ps), die area, cells and the bench
figures came out as run 040 wrote them. The rebuilt check found the
committed views equal to the fresh build (8 of 8), and ``goals`` passed 7 of
7. Every own check passed (``make signoff`` ended with exit 0), with the same
lines as run 040; the timing table equals run 040's.

DRC at other draws
------------------

On this run's GDS we also ran ``signoff run signoff/inveruno_cfa.toml
--only drc --seed 7 -j 3`` and the same with ``--seed 11``, each with its
own ``--out``. Both drew 100 of the die's 496 windows and passed::

   seed 7:   PASS  drc          3 of 3 items passed, 3098 s
             note: 74298 markers lie in 17 rules that stock blocks break too, and are not judged
   seed 11:  PASS  drc          3 of 3 items passed, 2585 s
             note: 74158 markers lie in 19 rules that stock blocks break too, and are not judged

With the sign-off's own draw that makes three draws of 100 windows, all
clean. The draws overlap, so at most 300 of the 496 windows were checked.
