Runs 018 to 020: port buffers and clock slew
============================================

Sign-off run 013 found six ports wired straight to logic
(``mesh_req_out_credit``, ``mesh_rsp_out_credit``, ``mesh_snp_in_valid``,
``mesh_snp_out_credit[1]``, ``reg_req`` and one more), so the placement
stage now buffers every port before repair. That cost 0.2 points of
utilization at placement (47.8%).

With the port buffers, run 018 left one clock pin over the 50 ps slew limit
on extracted wires (``clkbuf_4_0__f_mesh_clk/A``, 51.45 ps). Aiming the
tree at 36 ps in run 019 made it worse: the tree builder put BUFx24 roots
behind the ICGx1 clock gates, whose outputs then read up to 54.7 ps::

   clkbuf_0__023326_/A     50.00   54.72   -4.72 (VIOLATED)
   clockgate$_642/GCLK     50.00   54.69   -4.69 (VIOLATED)

Run 020 goes back to the 40 ps aim with BUFx12f as the root buffer, which
the clock gates drive within the limit. It is the design that the flow
folder now holds.

=========================  ==========  ==========  ==========
figure                     run 018     run 019     run 020
=========================  ==========  ==========  ==========
tree aim, root buffer      40, x24     36, x24     40, x12f
setup WNS (SS_aged, ext)   52.1 ps     37.9 ps     96.2 ps
hold WNS (FF_aged, ext)    10.4 ps     9.7 ps      10.7 ps
slew, load, fanout misses  1           11          0
router violations          0           0           0
utilization                52.1%       51.7%       52.0%
=========================  ==========  ==========  ==========

Run 020 passes both of the project's own checks: all 2,452 trunk nets on
M6 and M7, and the floorplan check with 47.8% at placement. Global routing
left 18 gcell edges one track over the adjusted capacity. Run 020 has not
been through sign-off yet, and its hold at ``FF``, ``SS`` and ``TT`` and in
shift mode is unchecked here.
