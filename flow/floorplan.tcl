# Floorplan: outline, rows and tracks
source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints
set_wire_values
check_unconstrained

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set rows [llength [[ord::get_db_block] getRows]]
if {$rows != $core_rows} {
  fail "$rows rows made, $core_rows planned"
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]

save_stage
