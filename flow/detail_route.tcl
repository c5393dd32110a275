# Detailed route, fill, supplies, final database and netlist
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] route_common.tcl]

set hold_corner $hold_repair_corner
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$signal_layer_max -clock [join $trunk_layers -]
hold_trunk_layers
set block [ord::get_db_block]

detailed_route -output_drc $stage_out/route_drc.rpt \
  -bottom_routing_layer $route_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $drt_end_iteration -verbose 1

# Repair on extracted wires, where the tool's hooks offer it. Shift paths
# need hold repair too, so scan_en is released while it runs.
if {[info commands repair_after_route] ne ""} {
  set test_ports [get_ports scan_en]
  unset_case_analysis $test_ports
  repair_after_route $drt_hold_margin $platform_dir/rcx_patterns.rules
  set_case_analysis 0 $test_ports
  detailed_route -output_drc $stage_out/route_drc.rpt \
    -bottom_routing_layer $route_layer_min -top_routing_layer $signal_layer_max \
    -droute_end_iter $drt_end_iteration -verbose 1
}

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Violations left by the router
set violations 0
if {[file exists $stage_out/route_drc.rpt]} {
  set handle [open $stage_out/route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
puts "detailed route: $violations violations"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_out/$design.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
lassign [corner_slack $setup_corner max] setup_worst setup_total
lassign [corner_slack $hold_corner min] hold_worst hold_total
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -fields {capacitance slew fanout} > $stage_out/setup_paths.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 5 > $stage_out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set handle [open $stage_out/electrical.rpt]
set limit_misses [llength [regexp -all -inline {VIOLATED} [read $handle]]]
close $handle
set summary [open $stage_out/summary.txt w]
foreach {key value} [list \
  setup_wns_ps [format %.1f $setup_worst] setup_tns_ps [format %.1f $setup_total] \
  hold_wns_ps [format %.1f $hold_worst] hold_tns_ps [format %.1f $hold_total] \
  drc $violations cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  limit_misses $limit_misses instances [llength [$block getInsts]]] {
  puts $summary "$key $value"
  puts "detailed route: $key $value"
}
close $summary
