Run 013: first whole sign-off, on run 012
=========================================

The whole sign-off ran on run 012's routed design (both modes, all five
corners), with ``-j 3``. Its output went to a scratch folder, because the
usual one held files of another run. The checks of the layout itself
passed: placement and taps, the supply grid, static IR drop, LVS against
the database, extraction and every corner's libraries. Setup and hold met
in functional mode at every corner:

=========  ===============  ==============
corner     func setup WNS   func hold WNS
=========  ===============  ==============
SS         138.5 ps         27.0 ps
SS_aged    112.0 ps         18.0 ps
FF         352.5 ps         11.1 ps
FF_aged    339.1 ps         3.9 ps
TT         278.6 ps         18.8 ps
=========  ===============  ==============

The failing items, in short::

   FAIL  structure    unread_input: 248 unread inputs not listed under [[allow]]
   FAIL  crossings    reset/mesh_rst_n: mesh_rst_n reaches u_dispatch_gate.u_icg.ENA,
                      which is no flip-flop ... and 2121 more
   FAIL  bench        run/test=races: req_out flit has nonzero reserved bits 0000000000008000
   ERROR coverage     the same bench failure
   ERROR mutants      the same bench failure, with no mutant on
   FAIL  electrical   slew/func/SS: 9 pins over; worst
                      macro_clock_u_lookup_u_table_u_bank0_u_macro35099/A 0.2186 ns
   FAIL  electrical   port_buffers: 6 ports meet logic with no buffer or pad between
   FAIL  slack        setup/shift/SS: -4.1612 ns, mesh_rst_n to
                      u_reg_port.u_reset_sync.sync_q1$_SDFF_PP0_/D
   FAIL  slack        removal/shift/SS_aged: -0.064421 ns, reg_rst_n to
                      u_reg_reset_sync.sync_q1$_DFF_PN1_/SETN; 6 of 6 endpoints miss

Of these, the layout's own were the slew of the bank clock buffers, which
run 014 mended, and the unbuffered ports, which run 018 mended. The unread
inputs are header and reserved fields that the interface specification
leaves unused (destination, source, the response address, zero fields and
``reg_wdata[31:4]``), and they are now listed under ``[[allow]]`` with those
reasons. The reset crossing, the bench failures and both shift-mode misses
come from the RTL, the bench or the constraints. In shift mode the reset
pins are timed against the clocks with a minimum input delay of 0, which no
hold repair mends, because the misses are removal checks on the reset
synchronizers. Repairing hold in shift mode as well (run 016) added
1,787 buffers and left the removal misses as they were, at -62 ps by the
flow's own timing of the routed design, so it was taken out again.

Gate-level simulation failed on the same bench error. The DRC deck had
checked 41 of its 103 windows when this record was written. Most markers
there are of rules that stock blocks also break, but one is not: about
3,400 markers of ``V6.S.1-2-3`` in 41 windows, on the two-cut V6 vias of the
stacks from the M2 rails to the M9 straps, whose cuts stand 66 nm apart
(34 nm of spacing, where the deck wants 45). Single-cut stacks, or a cut
pitch of 78 nm on that connection, should clear it. A few dozen markers of
``GCUT.AUX.1``, ``M4.W.5``, ``M2.A.1``, ``V1.M2.EN.2``, ``M3.W.1``,
``M3.A.1``, ``M2.S.6`` and ``M2.S.2`` are not yet looked at.

Still running when this record was written: the rest of the DRC windows,
the router's check, the clock and port-skew checks and the constraint
checks. Run 020, the design now in the flow folder, has not been through
sign-off.
