# Clock trees, SRAM clock leads, trunk rules, repair after the tree
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_settings.tcl]
source [file join [file dirname [info script]] route_common.tcl]

set hold_corner $hold_repair_corner
open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_min-$signal_layer_max -clock [join $trunk_layers -]
set_wire_rc -clock -layer $clock_wire_layer
use_extraction_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would balance the macros with the flops. They are taken
# off their net here and hung on the finished tree where it runs early.
set macro_clocks {}
foreach inst [block_instances] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/clk is not connected"
  }
  lappend macro_clocks [list $inst [$net getName]]
  $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin at the hold corner, early and late midway, in ps
proc arrival_at {pin_name} {
  with_output_to_variable text [list report_arrival -scene $::hold_corner -digits 3 $pin_name]
  if {[regexp {\(mesh_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean flop arrival of mesh_clk
set flop_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [arrival_at [get_full_name $pin]]
  if {$arrival ne ""} {
    lappend flop_arrivals $arrival
  }
}
if {[llength $flop_arrivals] == 0} {
  fail "no flop clock arrival found on mesh_clk"
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "clock: mean flop arrival %.1f ps over %d flops at %s" $flop_mean [llength $flop_arrivals] $hold_corner]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net one buffer nearer the root, or "" at the root
proc parent_net {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# Distance from a net's driver to an instance, in microns; 0 for a port
proc driver_distance {net inst} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::dbu)}]
}

# Nets of the ungated tree below a net, through buffers only. The SRAM leaf
# buffers are no part of it.
proc buffered_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# SRAM leaves
# Each macro gets a buffer of its own, first fed from the nearest net of its
# ungated tree. While the macro's lead on the mean flop arrival falls short
# of the setting, the buffer moves one level up the tree, but never to a net
# whose driver lies farther away than the reach in the settings. A net takes
# one leaf buffer at most, because each adds 2.3 fF, and three on one tree
# net drove its pins to 74 ps of slew at SS_aged.
set leaves {}
set leaf_nets {}
foreach item $macro_clocks {
  lassign $item inst net_name
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {[$box yMin] + [$box dy] / 2}]
  set nearest ""
  set nearest_distance 1e9
  foreach net [buffered_nets [$block findNet $net_name]] {
    set driver [driver_of $net]
    if {$driver eq "" || [$net getName] in $leaf_nets} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    set nearest [$block findNet $net_name]
  }
  lappend leaf_nets [$nearest getName]
  set pin [$inst findITerm clk]
  $pin connect $nearest
  set leaf_name "macro_clock_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"
  set side [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -buffer_name $leaf_name -net_name $leaf_name \
    -location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]]
  lappend leaves [list $inst [$block findInst [get_full_name $buffer]]]
}

# Each round moves the buffers that are still short of the lead one level up.
# A level up can also be farther away, so every net tried is kept with its
# lead, and each buffer settles on the one nearest above the setting.
set tried [dict create]
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach item $leaves {
    lassign $item inst buffer
    set input [$buffer findITerm A]
    set lead [expr {$flop_mean - [arrival_at "[$inst getName]/clk"]}]
    dict lappend tried [$inst getName] [list [$input getNet] $lead]
    set parent [parent_net [$input getNet]]
    if {$parent ne "" && ([driver_distance $parent $buffer] > $macro_clock_reach
        || [$parent getName] in $leaf_nets)} {
      set parent ""
    }
    if {$lead < $macro_clock_lead && $parent ne ""} {
      set leaf_nets [lsearch -all -inline -not -exact $leaf_nets [[$input getNet] getName]]
      lappend leaf_nets [$parent getName]
      $input disconnect
      $input connect $parent
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
set leaf_nets {}
foreach item $leaves {
  lassign $item inst buffer
  set ranked [lsort -real -index 1 [dict get $tried [$inst getName]]]
  set free {}
  foreach entry $ranked {
    if {[[lindex $entry 0] getName] ni $leaf_nets} {
      lappend free $entry
    }
  }
  if {[llength $free] > 0} {
    set ranked $free
  }
  set best [lindex $ranked end]
  foreach entry $ranked {
    if {[lindex $entry 1] >= $macro_clock_lead} {
      set best $entry
      break
    }
  }
  lappend leaf_nets [[lindex $best 0] getName]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
}

# Tree buffers that feed a leaf buffer
# Even one leaf buffer on a net sized by the tree builder left its pins at
# up to 58 ps, so each driver of such a net takes the strongest clock buffer.
set strongest [lindex $clock_buffers end]
foreach net_name $leaf_nets {
  set driver [driver_of [$block findNet $net_name]]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master in $clock_buffers && $master ne $strongest} {
    replace_cell [get_cells [$inst getName]] $strongest
  }
}

# Leaf buffers midway
# Beside its macro, a buffer hung 25 um from its driver still read 51 ps at
# its input on extracted wires. Midway, the strong buffer drives the longer
# part of the wire. Detailed placement legalizes the new places.
foreach item $leaves {
  lassign $item inst buffer
  set driver [driver_of [[$buffer findITerm A] getNet]]
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {($driver_x + [$pin_box xMin]) / 2}]
  set y [expr {($driver_y + [$pin_box yMin]) / 2}]
  $buffer setLocation $x $y
}
estimate_parasitics -placement
foreach item $leaves {
  lassign $item inst buffer
  set arrival [arrival_at "[$inst getName]/clk"]
  puts [format "clock: %-28s from %-28s arrives %6.1f ps, %5.1f ps ahead of the flops" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$flop_mean - $arrival}]]
}

# Trunk rule
# A wider spacing on the trunks is given only where the settings ask for it.
set trunks [trunk_nets]
if {$trunk_spacing_factor > 1} {
  create_ndr -name $trunk_rule -spacing [list [join $trunk_layers :] *$trunk_spacing_factor]
  foreach net $trunks {
    assign_ndr -ndr $trunk_rule -net [$net getName]
  }
}
puts "clock: [llength $trunks] trunk nets for [join $trunk_layers { and }]"

# Port budgets after the tree
set ::clock_tree_built 1
read_constraints

# Repair
# Scan paths need hold repair for the shift mode, so scan_en is released from
# its case analysis while hold is repaired.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
global_connect
check_macros
check_supplies

# Reports
estimate_parasitics -placement
report_clock_skew -setup > $stage_out/clock_skew.rpt
report_clock_skew -hold >> $stage_out/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
lassign [corner_slack $setup_corner max] setup_worst setup_total
lassign [corner_slack $hold_corner min] hold_worst hold_total
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -fields {capacitance slew fanout} > $stage_out/setup_paths.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 5 > $stage_out/hold_paths.rpt
set ::env(SIGNOFF_CORNER) $hold_report_corner
read_constraints
lassign [corner_slack $hold_corner min] fresh_worst fresh_total
set ::env(SIGNOFF_CORNER) $setup_corner
read_constraints

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set handle [open $stage_out/electrical.rpt]
set limit_misses [llength [regexp -all -inline {VIOLATED} [read $handle]]]
close $handle
set summary [open $stage_out/summary.txt w]
foreach {key value} [list \
  setup_wns_ps [format %.1f $setup_worst] setup_tns_ps [format %.1f $setup_total] \
  hold_wns_ps [format %.1f $hold_worst] hold_tns_ps [format %.1f $hold_total] \
  hold_fresh_wns_ps [format %.1f $fresh_worst] \
  cell_area_um2 [format %.1f $cell_area] limit_misses $limit_misses instances [llength [$block getInsts]]] {
  puts $summary "$key $value"
  puts "cts: $key $value"
}
close $summary

save_stage
