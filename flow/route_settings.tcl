# Layout settings from the clock tree to the GDS, by stage

# Corners
# Hold is repaired at the aged fast corner. The derates of a session apply to
# every corner in it, and the aged ones equal the slow corner's, so SS_aged
# and FF_aged are timed together exactly. FF differs from FF_aged only by its
# smaller late derate, so hold at FF_aged covers it, and FF is reported on its
# own after repair.
set hold_repair_corner FF_aged
set hold_report_corner FF

# Clock tree
# LVT buffers keep the tree out of the SLVT share. The tree builder aims at
# 4/5 of the slew given, so 40 ps leaves 32 ps at SS_aged, the slowest
# corner, against the limit of 50 ps. Given 45 ps, a few nodes read 50.7 ps
# on extracted wires. Behind a BUFx24, the clock gates' outputs read up to
# 54.7 ps. The root cell is also the root of every tree behind a clock gate,
# and 2,038 gates of release 1.3 drove eight flops or fewer through a
# BUFx12f, so the root cell is the smallest clock buffer and the tree sizes up
# what needs more.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx4_ASAP7_75t_L
set clock_max_slew 40
set clock_max_skew 40
# Clusters of 24 sinks within 20 um took 504 more leaf buffers.
set clock_sink_cluster_size 32
set clock_sink_cluster_diameter 26
set gate_cluster_size 24
# A first-level net of 105 um read 50.2 ps at its far buffer on the routed
# design, though its driver was the largest clock buffer (run 050).
set clock_buffer_distance 80
set clock_gate_reach 40
set clock_wire_layer M5

# Trunks
# Every clock net that reaches no register or macro clock pin stays on M6 and
# M7. A double width was tapered by the router, because the M6 and M7 width
# tables have none, and a spacing of 1.5 or 2 times left 9 trunks with via
# stacks down to M5 beside the clusters of clock buffers, so the trunks keep
# the default rule.
set trunk_layers {M6 M7}
set trunk_rule clock_trunk
set trunk_spacing_factor 1

# SRAM clock
# The macros hold their inputs 50 ps, where a flop needs about 10 ps, so the
# SRAMs are clocked ahead of the flops that feed them. The lead is measured
# at FF_aged, where the macros' input hold counts. The macro trees' root
# buffers are fed from the clock pin's own net or from a net of the flop tree
# within the reach below of the tree's first buffer.
set macro_clock_buffer BUFx16f_ASAP7_75t_L
# With the gates' small root cell, the macro trees' insertion grew from 76
# and 84 ps to 110 and 111 ps, and both hung on the clock pin's own net.
set macro_tree_root_buffer BUFx12f_ASAP7_75t_L
set bank_gate_cell ICGx8DC_ASAP7_75t_L
set macro_clock_lead 50
# The ceiling binds at SS_aged, where the typical-only views keep their clock
# to data while the tree is about 1.8 times slower than at FF_aged. On the
# first layout of run 039 a staging macro leading by 69 ps at FF_aged kept 25
# ps of hold into its flops at SS_aged, so the lead may reach about
# 69 + 25 / 1.8 = 83 ps.
set macro_clock_ceiling 80
set macro_clock_skew 10
set macro_clock_reach 40
set root_delay_buffer BUFx4_ASAP7_75t_L
set root_delay_limit 4

# Repair after the tree
# With plain wire estimates, hold read up to 19 ps worse on extracted wires
# than on global routes, and a margin of 20 ps cost 2 points of
# utilization. The estimates now follow the extraction rules, so a small
# margin is kept at the last repair only.
set cts_setup_margin 20
set cts_hold_margin 5
set hold_buffer_percent 30

# Hold repair keeps this much setup slack on the paths it pads. In release
# 1.0 a 68 ps hold buffer sat on the launching flop of the worst setup path,
# in front of a clock gate's enable.
set hold_setup_margin 40

# Global route
# Layer capacity kept back for the detailed router, lowest layers most.
# M6 keeps every track. The supply stacks under each M9 strap take M4 and
# M6 tracks in every gcell column they pass, and over the macros M6 is the
# only horizontal layer. The router cuts whole tracks, so any cut on M6
# costs those columns one more track a gcell. Nearly every place over
# capacity lay there. No pin lies on M6, so the detailed router needs no
# room kept there. Every later place over capacity was horizontal too, in
# gcells where the stacks' M4 pads had already taken tracks, so M2 and M4
# keep back less (0.45 and 0.15, from 0.5 and 0.25). The detailed router
# still ends with no violation. On the narrower core of release 1.4, places
# one track over capacity stood on the strap columns under the forward
# staging macro, so M4 keeps back 0.1, and at its lower corner by the
# channel, where the wires from its pins turn down, so M5 keeps back 0.15.
# A vertical place one track over capacity then stood in logic packed with
# eight-input OA332 cells, whose pins take M3, so M3 keeps back 0.3.
set route_adjustments {M2 0.45 M3 0.3 M4 0.1 M5 0.15 M6 0 M7 0.15}
set route_congestion_iterations 60
# Setup repair starting far from its margin sizes every cell at once: aimed
# straight at 45 ps from -124 ps it resized 13,751 cells for +230 um2 (run
# 050). In steps it changes a few hundred.
set grt_setup_margins {10 25 45}
set grt_hold_margin 8

# Repair after detailed routing
set drt_hold_margin 5
set clock_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
# Clock pins are held 4 ps under their 50 ps limit here, because sign-off
# read up to 0.8 ps more than the flow on the same clock gate pins (run 039).
set eco_clock_slew 46

# Detailed route and fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires over them.
set drt_end_iteration 64
# Each threshold voltage has its own implant, so every flavour's fillers are
# offered.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
