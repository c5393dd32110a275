# ECO on the routed database: last timing and limit misses on extracted wires
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] route_common.tcl]

set hold_corner $hold_repair_corner
set ::clock_tree_built 1
open_stage
set_propagated_clock [all_clocks]
set_max_transition -clock_path $eco_clock_slew [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$signal_layer_max -clock [join $trunk_layers -]
hold_trunk_layers
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Misses on extracted wires
# The aged derates are loaded, so hold at SS_aged and FF_aged covers the
# fresh corners too: their late derate is smaller, and with it the capture
# clock. Scan paths count, so scan_en is released while misses are counted
# and repaired.
set test_ports [get_ports scan_en]
proc count_misses {label} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::stage_out/$label.spef
  read_spef $::stage_out/$label.spef
  unset_case_analysis $::test_ports
  lassign [corner_slack $::setup_corner max] setup_worst
  lassign [corner_slack $::setup_corner min] slow_hold_worst
  lassign [corner_slack $::hold_corner min] hold_worst
  set_case_analysis 0 $::test_ports
  with_test_mode_released {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::stage_out/electrical_$label.rpt
  }
  set handle [open $::stage_out/electrical_$label.rpt]
  set limit_misses [llength [regexp -all -inline {VIOLATED} [read $handle]]]
  close $handle
  puts [format "eco: %-6s setup %.1f ps at %s, hold %.1f ps at %s and %.1f ps at %s, %d limit misses" \
    $label $setup_worst $::setup_corner $slow_hold_worst $::setup_corner $hold_worst $::hold_corner $limit_misses]
  return [list $setup_worst [expr {min($slow_hold_worst, $hold_worst)}] $limit_misses]
}
lassign [count_misses before] setup_before hold_before limits_before

# Repair
# Only cells that repair adds or changes are placed anew, and only their nets
# are routed again. Fill comes out first, so that new cells find room.
set changed 0
if {$setup_before < 0 || $hold_before < 0 || $limits_before > 0} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  remove_fillers
  global_route -start_incremental
  unset_case_analysis $test_ports
  with_test_mode_released {repair_design}
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $drt_hold_margin -max_buffer_percent $hold_buffer_percent
  set_case_analysis 0 $test_ports

  # Clock slew misses
  # Repair leaves clock nets alone. A clock pin over its slew limit gets a
  # stronger driver, the next buffer up the tree's list or the next clock
  # gate of its flavour.
  report_check_types -max_slew -violators > $stage_out/slew_misses.rpt
  set resized {}
  set handle [open $stage_out/slew_misses.rpt]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver getName] in $resized} {
        continue
      }
      lappend resized [$driver getName]
      foreach sizes [list $clock_buffers $clock_gate_sizes] {
        set index [lsearch -exact $sizes [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
          replace_cell [get_cells [$driver getName]] [lindex $sizes [expr {$index + 1}]]
          puts "eco: [$driver getName] takes [lindex $sizes [expr {$index + 1}]] for the slew at $pin_name"
        }
      }
    }
  }
  close $handle

  # Cells that kept their master stay where they are.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
    }
    if {[dict exists $cells_before $name] &&
        [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_out/route_drc.rpt \
    -bottom_routing_layer $route_layer_min -top_routing_layer $signal_layer_max \
    -droute_end_iter $drt_end_iteration -verbose 1
  filler_placement $fill_cells
  global_connect
  puts "eco: $changed cells added or changed, [llength [lsort -unique $touched]] nets routed again"
  check_placement -verbose
  check_supplies
  save_stage
  write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_out/$design.v
} else {
  # Extraction drops the router's patches from the database in memory, so
  # the routed files are taken over as they are.
  puts "eco: no miss on extracted wires, the routed database stands"
  set route_out [file dirname $::env(FLOW_IN)]
  foreach file [list $design.odb $design.def $design.v] {
    file copy -force [file join $route_out $file] [file join $stage_out $file]
    file mtime [file join $stage_out $file] [clock seconds]
  }
}

# Violations left by the router
set violations 0
foreach report [list $stage_out/route_drc.rpt [file join [file dirname $::env(FLOW_IN)] route_drc.rpt]] {
  if {[file exists $report]} {
    set handle [open $report]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
    close $handle
    break
  }
}

# Timing on extracted wires, against the constraints' own limits
read_constraints
set_propagated_clock [all_clocks]
lassign [count_misses after] setup_worst hold_worst limit_misses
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
set summary [open $stage_out/summary.txt w]
foreach {key value} [list \
  setup_wns_ps [format %.1f $setup_worst] setup_tns_ps [format %.1f $setup_total] \
  hold_wns_ps [format %.1f $hold_worst] hold_tns_ps [format %.1f $hold_total] \
  eco_cells $changed drc $violations cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
  limit_misses $limit_misses instances [llength [$block getInsts]]] {
  puts $summary "$key $value"
  puts "eco: $key $value"
}
close $summary
