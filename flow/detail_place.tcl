# Repair and detailed placement, with the placement reports
source [file join [file dirname [info script]] common.tcl]

open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$signal_layer_max
set block [ord::get_db_block]

# The stitched chains put a load on every flop's output and on scan_en.
# Functional mode holds scan_en and test_mode constant, and repair leaves a
# constant net alone, so the case analysis is lifted while repair builds
# their buffer trees.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement

# Sign-off wants a buffer between every switching port and the logic, and
# repair alone left six ports without one (run 013).
buffer_ports -inputs -outputs

# The scan_en tree is built behind its port buffer before repair, which
# would otherwise chain buffers along the enables.
source [file join [file dirname [info script]] scan_enable_tree.tcl]
repair_design
source [file join [file dirname [info script]] scan_flop_sizing.tcl]
set_case_analysis 0 $test_ports
global_connect

detailed_placement
check_placement -verbose

check_macros
check_supplies
check_unconstrained

set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan: scan_en drives [expr {[llength [$scan_enable getITerms]]}] pins after buffering"

# Utilization: standard cells, taps and macros over the core
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# Setup at the aged slow corner, then hold at the fast one with its own derates
estimate_parasitics -placement
lassign [corner_slack $setup_corner max] setup_worst setup_total
report_checks -path_delay max -corner $setup_corner -group_path_count 20 -format end > $stage_out/setup_endpoints.rpt
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -fields {capacitance slew fanout} > $stage_out/setup_paths.rpt
set ::env(SIGNOFF_CORNER) $hold_corner
read_constraints
lassign [corner_slack $hold_corner min] hold_worst hold_total
report_checks -path_delay min -corner $hold_corner -group_path_count 5 > $stage_out/hold_paths.rpt

set summary [open $stage_out/summary.txt w]
foreach {key value} [list \
  setup_wns_ps [format %.1f $setup_worst] setup_tns_ps [format %.1f $setup_total] \
  hold_wns_ps [format %.1f $hold_worst] hold_tns_ps [format %.1f $hold_total] \
  cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
  core_area_um2 [format %.1f $core_area] utilization_pct [format %.1f [expr {100 * $utilization}]] \
  instances [llength [$block getInsts]]] {
  puts $summary "$key $value"
  puts "placement: $key $value"
}
close $summary

if {$setup_worst < $setup_target_ps} {
  puts [format "placement: setup WNS %.1f ps misses the target of %.1f ps, see %s" $setup_worst $setup_target_ps $stage_out/setup_paths.rpt]
}

save_stage
