# Functional ECO on the routed database of the released layout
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
use_extraction_rules
set block [ord::get_db_block]
set db [ord::get_db]

# Edits from the netlist comparison
source $::env(ECO_EDITS)
set chains_in $::env(ECO_CHAINS)
set chains {}

# Cells, places and nets before the patch
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend ::touched [$net getName]
  }
}

proc find_net {name} {
  if {[string match port:* $name]} {
    set port [string range $name 5 end]
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $port]
      $bterm connect $net
    }
    return $net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    fail "net $name is missing"
  }
  return $net
}

# The database keeps the brackets of a register's name escaped.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "instance $name is missing"
  }
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The release's capacity reserves, so that congestion counts compare
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# New nets and cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach item $eco_cells {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

# New registers take the scan twin of their flop, the clock net and scan
# enable of the register beside them, and keep their names.
set new_flops {}
foreach item $eco_registers {
  lassign $item name master_name sibling_name output
  regexp {^(DFF[A-Z]*x\d+)(_ASAP7_75t_\w+)$} $master_name -> base suffix
  if {![dict exists $scan_flop_map $base]} {
    fail "$master_name has no scan twin"
  }
  set master [$db findMaster [dict get $scan_flop_map $base]$suffix]
  set sibling [find_inst $sibling_name]
  set flop [odb::dbInst_create $block $master $name]
  connect_pin $flop CLK [[$sibling findITerm CLK] getNet]
  connect_pin $flop SE [[$sibling findITerm SE] getNet]
  connect_pin $flop QN [find_net $output]
  lappend new_flops [list $flop $sibling]
  lappend new_cells $flop
}

foreach item $eco_connections {
  lassign $item inst_name pin net_name
  connect_pin [find_inst $inst_name] $pin [find_net $net_name]
}
foreach item $eco_endpoints {
  lassign $item inst_name pin net_name
  connect_pin [find_inst $inst_name] $pin [find_net $net_name]
}

# Cells left without a load
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] cells added, [llength $eco_removed] removed"

# Placement
# A new cell starts at the centre of the placed pins it connects, and new
# cells that see only new cells follow in a second pass. Every other cell is
# locked while the new ones are legalized.
proc pin_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
set left $new_cells
for {set pass 0} {$pass < 10 && [llength $left] > 0} {incr pass} {
  set next_left {}
  foreach inst $left {
    set centre [pin_centre $inst $placed]
    if {$centre eq ""} {
      lappend next_left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  foreach inst $left {
    if {$inst ni $next_left} {
      dict set placed [$inst getName] 1
    }
  }
  set left $next_left
}
if {[llength $left] > 0} {
  fail "[llength $left] new cells have no placed neighbour"
}

proc lock_old_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [$inst getPlacementStatus] ni {LOCKED FIXED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_old_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $::cells_before $name] 2]
    }
  }
}
lock_old_cells
detailed_placement
unlock_old_cells

# Clock leaves
# A new register takes the nearest leaf net of its neighbour's clock source
# (the clock port or the clock gate above the leaf), among those with room
# below the tree's cluster size. Where the source has other leaves, a leaf
# takes at most two new sinks, so that its driver, which the tree sized for
# its own sinks, keeps its slew.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}
set leaves_by_source [dict create]
set source_of_net [dict create]
set new_sinks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $source_of_net $name]} {
    set source [clock_source $net]
    dict set source_of_net $name $source
    dict lappend leaves_by_source $source $net
  }
}
foreach item $new_flops {
  lassign $item flop sibling
  set source [dict get $source_of_net [[[$sibling findITerm CLK] getNet] getName]]
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaves [dict get $leaves_by_source $source]
  set best ""
  set best_distance 0
  foreach net $leaves {
    set added_here [expr {[dict exists $new_sinks [$net getName]] ? [dict get $new_sinks [$net getName]] : 0}]
    set own [expr {$net eq [[$flop findITerm CLK] getNet] ? 1 : 0}]
    if {[sink_count $net] - $own >= $clock_sink_cluster_size || ($added_here >= 2 && [llength $leaves] > 1)} {
      continue
    }
    lassign [driver_centre $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of [$flop getName]'s clock source $source has room"
  }
  connect_pin $flop CLK $best
  dict incr new_sinks [$best getName]
  puts "clock: [$flop getName] on [$best getName] ([sink_count $best] sinks), from $source"
}

# Scan
# A new register goes into one of the shortest chains of its clock, right
# after the flop of those chains nearest to it, so the mesh chains stay
# within one flop of each other.
set handle [open $chains_in]
set header [gets $handle]
while {[gets $handle line] >= 0} {
  if {[string match chain* $line]} {
    lappend chains [list $line {}]
  } else {
    set last [lindex $chains end]
    lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
  }
}
close $handle
foreach item $new_flops {
  lassign $item flop sibling
  set clock ""
  foreach entry $chains {
    lassign $entry line flops
    if {[lsearch -exact $flops [$sibling getName]] >= 0} {
      set clock [lindex $line 2]
    }
  }
  if {$clock eq ""} {
    fail "[$sibling getName] is in no scan chain"
  }
  set shortest -1
  foreach entry $chains {
    lassign $entry line flops
    if {[lindex $line 2] eq $clock && ($shortest < 0 || [llength $flops] < $shortest)} {
      set shortest [llength $flops]
    }
  }
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chain -1
  set index -1
  set best_distance 0
  for {set candidate 0} {$candidate < [llength $chains]} {incr candidate} {
    lassign [lindex $chains $candidate] line flops
    if {[lindex $line 2] ne $clock || [llength $flops] != $shortest} {
      continue
    }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set other_box [[find_inst [lindex $flops $position]] getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      if {$index < 0 || $distance < $best_distance} {
        set chain $candidate
        set index $position
        set best_distance $distance
      }
    }
  }
  lassign [lindex $chains $chain] line flops
  set previous [find_inst [lindex $flops $index]]
  if {$index + 1 < [llength $flops]} {
    set next [find_inst [lindex $flops [expr {$index + 1}]]]
    set link [[$next findITerm SI] getNet]
    connect_pin $flop SI $link
    connect_pin $next SI [[$flop findITerm QN] getNet]
  } else {
    set output [$block findBTerm "scan_out\[$chain\]"]
    set link [$output getNet]
    touch $link
    connect_pin $flop SI $link
    $output disconnect
    $output connect [[$flop findITerm QN] getNet]
  }
  set flops [linsert $flops [expr {$index + 1}] [$flop getName]]
  lset chains $chain [list $line $flops]
  puts "scan: [$flop getName] in chain $chain after [$previous getName]"
}
set handle [open $stage_out/scan_chains.txt w]
puts $handle $header
foreach item $chains {
  lassign $item line flops
  lassign $line word number clock length input output
  puts $handle "chain $number $clock [llength $flops] $input $output"
  foreach name $flops {
    puts $handle "  $name"
  }
}
close $handle

# Repair of the new logic
# Cells of the released layout are left as they are, so repair can only
# size the new cells and add buffers.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
set test_ports [get_ports scan_en]
lassign [corner_slack $setup_corner max] setup_before
lassign [corner_slack $hold_corner min] hold_before
puts [format "eco: placed, setup %.1f ps at %s, hold %.1f ps at %s" $setup_before $setup_corner $hold_before $hold_corner]
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -fields {capacitance slew fanout} > $stage_out/setup_placed.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 5 > $stage_out/hold_placed.rpt
with_test_mode_released {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical_placed.rpt
}
set cells_placed [llength [$block getInsts]]
with_test_mode_released {repair_design}
repair_timing -setup -setup_margin [lindex $grt_setup_margins 0]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 $test_ports
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
lock_old_cells
detailed_placement
unlock_old_cells

# Nets whose pins changed or moved lose their wires and are routed again.
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location eq [$inst getLocation]} {
      continue
    } else {
      incr moved
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $moved moved, $rerouted nets to route again"
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells_placed}] cells"
if {$moved > 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
      puts "  moved: $name from [lindex [dict get $cells_before $name] 1] to [$inst getLocation], [lindex [dict get $cells_before $name] 2]"
    }
  }
  fail "$moved cells of the released layout moved"
}

# The database keeps the markers of the release's global route, which the
# report would repeat, so they are dropped first, and so is an earlier
# round's report, which a route without congestion does not overwrite.
set congestion $stage_out/congestion.rpt
file delete -force $congestion
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $congestion
# The incremental route reports every place over capacity, the release's
# among them. A place counts against the ECO when a net routed again passes
# through it.
set rerouted_names [dict create]
foreach name [lsort -unique $touched] {
  dict set rerouted_names $name 1
}
set overflow 0
set eco_overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*violation type:*" $line]} {
      incr overflow
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $rerouted_names $name]} {
          incr eco_overflow
          puts "eco: congested place with rerouted net $name"
          break
        }
      }
    }
  }
  close $handle
}
set handle [open $::env(ECO_BASE_CONGESTION)]
set base_overflow [llength [regexp -all -inline {violation type:} [read $handle]]]
close $handle
puts "eco: global route leaves $overflow congested places, $eco_overflow with a rerouted net; the release left $base_overflow"
if {$eco_overflow > 0} {
  fail "global route adds congested places"
}

detailed_route -output_drc $stage_out/route_drc.rpt \
  -bottom_routing_layer $route_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $drt_end_iteration -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

set violations 0
if {[file exists $stage_out/route_drc.rpt]} {
  set handle [open $stage_out/route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
puts "eco: detailed route leaves $violations violations"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_out/$design.v

# Clock slew of the nets routed again, on extracted wires, against the
# release's 46 ps
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_check_types -max_slew -violators > $stage_out/clock_slew.rpt
set clock_slew_misses 0
set handle [open $stage_out/clock_slew.rpt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [dict exists $rerouted_names [$net getName]]} {
    puts "eco: MISS clock slew at $pin_name on [$net getName]"
    incr clock_slew_misses
  }
}
close $handle

# Timing on extracted wires, against the constraints' own limits
read_constraints
set_propagated_clock [all_clocks]
lassign [corner_slack $setup_corner max] setup_worst setup_total
lassign [corner_slack $hold_corner min] hold_worst hold_total
unset_case_analysis $test_ports
lassign [corner_slack $hold_corner min] shift_hold_worst
set_case_analysis 0 $test_ports
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -fields {capacitance slew fanout} > $stage_out/setup_paths.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 5 > $stage_out/hold_paths.rpt
with_test_mode_released {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
}
set handle [open $stage_out/electrical.rpt]
set limit_misses [llength [regexp -all -inline {VIOLATED} [read $handle]]]
close $handle

set summary [open $stage_out/summary.txt w]
foreach {key value} [list \
  setup_wns_ps [format %.1f $setup_worst] setup_tns_ps [format %.1f $setup_total] \
  hold_wns_ps [format %.1f $hold_worst] hold_tns_ps [format %.1f $hold_total] \
  shift_hold_wns_ps [format %.1f $shift_hold_worst] clock_slew_misses $clock_slew_misses \
  cells_added $added cells_removed [llength $eco_removed] cells_resized $resized cells_moved $moved \
  nets_rerouted $rerouted overflow $overflow eco_overflow $eco_overflow drc $violations limit_misses $limit_misses] {
  puts $summary "$key $value"
  puts "eco: $key $value"
}
close $summary
