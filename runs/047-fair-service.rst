Run 047: fair service in the trackers, tests before and after
=============================================================

Release 1.2's forward data reader served the lowest-numbered ready entry, and
one line of the bench's forward stream waited 131,053 cycles (design review
6.8). The interface specification now bounds every wait for service in both
trackers (section Fair service), the review of that change (7.1 to 7.5) came
before the RTL, and the bench asserts every bound in every run from the
ports. This run records the bench on release 1.2's RTL and on the new one.

Release 1.2's RTL. We ran the new bench (commit 67f1fd0) on the RTL of
a57d409, release 1.2 merged into the sources, by overriding the bench's RTL
list with ``make bench``. Two runs fail, each at the first edge past a
bound::

   regs:  ERROR cycle 18727: forward reader wait for 0x1c002aa4e4 to 21 txn 0x2
          from edge 18380 exceeds its bound: 348 counted, bound 347
          ... 10 errors, BENCH FAIL
   nack:  ERROR cycle 2708: new request wait for 0x1e00146528 from edge 2608
          exceeds its bound: 58 counted, bound 57
          ERROR cycle 2712: HOME_REQ reissue wait for 0x1e000ed539 from edge
          2618 exceeds its bound: 56 counted, bound 55

The ``regs`` run streams 32,767 forwards at the full rate, reusing each
requester's transaction IDs as soon as the specification allows, and the
fixed-priority reader leaves the high entries waiting. The ``nack`` run's
storm of ``NACK``\ s over all 24 request entries shows the fast path of new
requests keeping reissues out of the home slot.

The round-robin RTL. With the picks of commits f096df8 to 576fd32, all twelve
runs pass. The worst waits over the twelve runs, each against its bound:

====================  ======  =====  =====  ==============
Pick                  Waits   Worst  Bound  Run
====================  ======  =====  =====  ==============
forward ``NACK``      502     16     72     ``mesh_reset``
forward reader        39,253  157    347    ``nack``
``HOME_REQ`` reissue  552     25     55     ``nack``
new request           6,253   22     57     ``nack``
fill reader           6,160   114    316    ``regs``
release               66      23     53     ``nack``
====================  ======  =====  =====  ==============

In the 32,767-line stream the reader's worst wait is 85 counted edges over
32,986 waits, against 131,053 cycles before. Throughput and latency are
unchanged: 14.40 GB/s each way, one lookup and one forward per cycle, lookups
of 7 cycles, 2,145 cycles for the workload.

Mutants and coverage. ``signoff run --only lock,design,bench,coverage,mutants``
on 67f1fd0 passed both: coverage 3 of 3 items, mutants 2 of 2, but with one
survivor, bit 14 of the ``PRED_REQ`` pick's next mask inverted. That mutant
keeps every bound. The bench now also checks the service order of the
``HOME_REQ`` and ``PRED_REQ`` picks at the pins (commit 3325cc1), and the
``nack`` run fails on that mutant and on the same change in the ``HOME_REQ``
pick::

   ERROR cycle 5696: PRED_REQ order: entry 15 went after entry 13, but entry 14
   waited from edge 5639 and comes first
   ERROR cycle 2635: HOME_REQ order: entry 14 went after entry 15, but entry 0
   waited from edge 2605 and comes first

Bench build. The sign-off's simulator build of the new bench did not finish:
it copies each task and function into every caller, so every test and about
600 copies of ``fail()``, with the run's end and the new report behind it,
made one routine of 488,000 lines, which the C++ compiler had not finished
after 25 minutes (release 1.2's, 311,000 lines, took under 4). Each test now
runs in an initial block of its own and ``fail()`` only raises a flag
(commit 67f1fd0): the largest routine is 44,000 lines and the build takes 2.5
minutes on 4 cores, with the same results.

What was not checked here: the order of the forward tracker's and the fill
reader's picks, and the release pick's, is held only by the bounds, since the
entry numbers of those picks are not visible at the pins. Nothing at the pins
shows the picks' position right after a reset.
