# Layout settings of inveruno_cfa, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeram7_64x21.lef]
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

# Corners: setup at the aged slow corner, hold at the fast one
set setup_corner SS_aged
set hold_corner FF

# Floorplan
# Sized for 52% on the routed design: (cells + taps + macros) / 0.52 at 2:1,
# from the 13,800 um2 of cells that release 1.4 aims at, 174 um2 of taps and
# 8,853.5 um2 of macros. The tree, hold repair and repair after routing add
# about two points, so the placed design must lie inside the window below.
set core_sites 5488
set core_rows 549
set core_margin 1.08
set target_utilization 0.52
set placed_utilization_window {0.49 0.51}

# Signal and supply layers
set signal_layer_min M1
set signal_layer_max M7
set supply_layers {M8 M9}
set route_layer_min M2

# Macros
# The channel between the two banks of a pair was sized for L1 to L3 of that
# pair and five hold buffers on each SRAM input. With the SRAMs on their own
# tree it carries mostly the pin wiring. The gap in the middle of the bank
# row holds the 115 south pins at 0.3 um and the register port.
set bank_master fakeram_256x64
set stage_master fakeram7_64x256
set check_master fakeram7_64x21
set bank_channel 14.0
set south_gap 40.0
set north_band 20.0
# Between the staging macros lie the check-bit macros, encoders and correctors.
set stage_channel 40.0
set macro_halo 1.08
set check_strap_inset 1.3
# Taps 24 um apart keep every cell well inside the 30 um tap rule.
set tap_distance 24

# Pins
set pin_layers {M5 M7}
set pin_pitch 0.2
set south_pin_spacing 0.3
# The band in front of the south pin row is kept half empty, so that the
# nets of about 110 pins at 0.3 um can spread sideways to their cells. Full,
# it left one or two places over capacity within 4 um of the row.
set pin_band_depth 5.0
set pin_band_density 50
set stage_band_depth 10.0
set stage_band_density 50

# Power grid
# M9 straps run north to south every 2.7 um, alternating VDD and VSS, so that
# even the 5.51 um check-bit macros are crossed by one strap of each net.
set rail_width 0.018
set m9_width 0.32
set m9_pitch 5.4
set m9_offset 1.35
# M8 runs parallel to the rails, so a strap over a rail would cut that rail
# off from M9. Each strap therefore lies midway between two rails, narrow
# enough to clear the rail stacks on either side. The first lies at least
# m8_first_gap rows up, at the first gap that meets an M8 track, and the
# pitch of 40 rows keeps every later one on a track too.
set m8_width 0.08
set m8_pitch 10.8
set m8_first_gap 6
set stack_columns 2
set via_cut_pitch_stack 0.078
set via_cut_pitch_m8_m9 0.114
set m8_resistance 0.0084
set m9_resistance 0.0089

# Scan
set scan_chains 16
set scan_clock_port reg_clk
set scan_reg_chain 15
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# scan_en tree
# Leaves drive up to 32 enables within 12 um, branches up to 8 buffers
# within 40 um on the first level and twice as far on each next one.
set scan_enable_leaf_loads 32
set scan_enable_leaf_span 12.0
set scan_enable_leaf_cell BUFx10_ASAP7_75t_L
set scan_enable_branch_loads 8
set scan_enable_branch_span 40.0
set scan_enable_branch_cell BUFx12f_ASAP7_75t_L
set scan_enable_prefix scan_enable_
# A scan flop takes over the load of the buffer behind it where its output
# then stays under this transition, which keeps 16 ps of the 80 ps limit for
# the clock tree and the routed wires.
set scan_flop_slew_limit 64.0

set sync_first_stage_pattern {*sync_q1*}
set buffer_master_pattern {^(BUF|INV|HB)[^_]*_ASAP7}

# Placement
# Cells that repair may not choose: the smallest drives crowd the pins, and
# clock gates are set by the netlist. Scan flops may change size but not
# family, and the design has no negative-edge SDFL flop. The small drives
# are named by family, so that the hold delay cells HB1xp67 to HB4xp67 stay
# free for hold repair.
set dont_use_cells {*x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7*
  NAND*xp*_ASAP7* NOR*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set place_density 0.62
set place_seed 1
set setup_target_ps -55.0
