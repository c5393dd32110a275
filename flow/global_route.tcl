# Global route, repair on routed estimates, antenna check
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] route_common.tcl]

set hold_corner $hold_repair_corner
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$signal_layer_max -clock [join $trunk_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hold_trunk_layers
use_extraction_rules
set block [ord::get_db_block]

# A route without congestion writes no report, so the reports of an earlier
# run in this folder are deleted first, or they would be counted again.
file delete -force $stage_out/congestion.rpt $stage_out/congestion_after_repair.rpt
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $stage_out/congestion.rpt -allow_congestion

# Overflow
# The route after repair is the one that detailed routing takes, so only its
# overflow stops the flow. Repair moves cells and reroutes their nets, which
# can clear a congested place of the first route.
proc congested_places {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set places [llength [regexp -all -inline {violation type:} [read $handle]]]
  close $handle
  return $places
}

set first_overflow [congested_places $stage_out/congestion.rpt]
puts "global route: $first_overflow congested places before repair"

# Repair on routed estimates
estimate_parasitics -global_routing
lassign [corner_slack $setup_corner max] setup_before total_before
lassign [corner_slack $hold_corner min] hold_before hold_total_before
puts [format "global route: before repair setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
global_route -start_incremental
with_test_mode_released {repair_design}
foreach margin $grt_setup_margins {
  repair_timing -setup -few_cells -setup_margin $margin
}
set test_ports [get_ports scan_en]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 $test_ports

detailed_placement
global_route -end_incremental -congestion_report_file $stage_out/congestion_after_repair.rpt
set overflow [congested_places $stage_out/congestion_after_repair.rpt]
puts "global route: $overflow congested places after repair"
if {$overflow > 0} {
  fail "global route left $overflow congested places after repair, see $stage_out/congestion_after_repair.rpt"
}
global_connect
check_placement -verbose
check_supplies

# ASAP7 has no antenna rules, so the check is expected to find nothing, and
# a violation stops the flow.
set antenna_report $stage_out/antenna.rpt
check_antennas -report_file $antenna_report
set antennas 0
if {[file exists $antenna_report]} {
  set handle [open $antenna_report]
  set antennas [llength [regexp -all -inline {\*\*\*} [read $handle]]]
  close $handle
}
if {$antennas > 0} {
  fail "$antennas antenna violations, see $antenna_report"
}

# Reports
estimate_parasitics -global_routing
lassign [corner_slack $setup_corner max] setup_worst setup_total
lassign [corner_slack $hold_corner min] hold_worst hold_total
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -fields {capacitance slew fanout} > $stage_out/setup_paths.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 5 > $stage_out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
report_clock_skew -setup > $stage_out/clock_skew.rpt

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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
  overflow_before_repair $first_overflow overflow $overflow cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  limit_misses $limit_misses instances [llength [$block getInsts]]] {
  puts $summary "$key $value"
  puts "global route: $key $value"
}
close $summary

save_stage
