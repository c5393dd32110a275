# First global placement, timing and routing driven
source [file join [file dirname [info script]] common.tcl]

open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$signal_layer_max

# The placer weights nets by timing but keeps none of its own buffering and
# sizing. Done before scan, scan_en and the tree exist, on guessed wires, that
# repair left 15,231 buffers in release 1.3, 8,752 of them on paths with 400
# ps of slack or more.
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

# Density bands guide this placement only
set bands 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr bands
  }
}
puts "global placement: $bands density bands taken away"

check_macros
check_supplies 0
estimate_parasitics -placement
lassign [corner_slack $setup_corner max] worst total
puts [format "global placement: setup WNS %.1f ps, TNS %.1f ps at %s" $worst $total $setup_corner]

save_stage
