Run 030: tracker depth for the planned cell count
=================================================

The requirements plan about 50,000 cells and let ``TRACKER_DEPTH`` range from
24 to 48, since the depth moves the count most. We counted at the first
synthesis of the whole design and again once the RTL had settled, each time
at depths 24 and 32, with the project's synthesis script (``make synth``)
and the depth given as a parameter.

=======================================  ============  ============
netlist                                  depth 24      depth 32
=======================================  ============  ============
first synthesis, commit 1e4fbf4          41,747        45,511
settled RTL, commit 678b3f3              51,206        55,124
=======================================  ============  ============

At the first synthesis depth 32 was within 10% of the plan, and a deeper
tracker would have come nearer. The RTL then grew by about 9,600 cells at the
same depth: the eight-beat write and output queues of both staging buffers,
which the 14.4 GB/s workload needs, the dispatch register behind ``dat_in``,
and the ordered response queue of 2 x ``TRACKER_DEPTH`` places. At the
settled RTL, depth 24 is the accepted depth nearest 50,000 cells (51,206
against 55,124), so the default is now 24. Outstanding misses scale with
the depth, and the bench's depth-48 run still covers the deepest accepted
tracker.

Buffers and tie cells are in these counts. Without them the settled RTL has
51,176 logic cells at depth 24 and 54,628 at 32. The layout adds the clock
tree, about 11,000 hold buffers and repair, which the outline allows for.

RTL freeze
----------

The RTL is frozen at the commit that sets this depth. The same commit holds
the last change that the first whole sign-off (run 013) called for: its
crossing check found ``mesh_rst_n`` reaching 2,124 clock-gate enables and
flops, because the reset synchronizers' test-mode bypass let the pin
through, and its shift-mode timing showed the bypass as a 4.2 ns setup miss
into the register port's reset-state synchronizer. The synchronizers now
hold their resets released in test mode, and the pins reach only the
synchronizer flops in both modes. Later layout runs and every figure in the
README rest on the frozen RTL unless they say otherwise.
