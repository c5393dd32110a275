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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# SRAM clock pins off the tree
# The tree builder would balance the macros with the flops. They are taken
# off their net here and hung on a tree of their own. A bank is clocked
# through its own clock gate, so the gate's clock pin comes off instead, and
# the gate is placed at the bank's clock pin. The macro's clock pin takes
# 25 fF, too much for the small gate that synthesis put there.
set macro_clocks {}
set macro_sinks {}
foreach inst [block_instances] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/clk is not connected"
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2} {
      fail "[$gate getName] drives more than [$inst getName]"
    }
    set pin_box [$pin getBBox]
    set macro_box [$inst getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set gate_x [expr {[$macro_box xMin] - [[$gate getMaster] getWidth]}]
    } else {
      set gate_x [$macro_box xMax]
    }
    set gate_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $gate swapMaster [[ord::get_db] findMaster $bank_gate_cell]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    set sink [$gate findITerm CLK]
    set group gated
  } else {
    set sink $pin
    set group direct
  }
  lappend macro_clocks [list $inst [$net getName] $group]
  dict lappend macro_sinks $group $sink
  $sink disconnect
}
# Clock gates copied by location
# A gate with more flops than one leaf takes gets a tree of its own below it,
# and the tree builder clocks its pin early by that tree's depth. The time
# comes off its enable, and the worst setup paths of release 1.0 ended at
# such gates. Each gate is copied once for each cluster of its flops, so
# that the levels of the tree stay above the gates.
proc split_by_location {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set parts [expr {([llength $iterms] + $size - 1) / $size}]
  set half [expr {($parts / 2) * [llength $iterms] / $parts}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [split_by_location $first $size] [split_by_location $second $size]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

set gate_copies 0
set gates_split 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $gate_cluster_size} {
    continue
  }
  set clusters [split_by_location $loads $gate_cluster_size]
  place_at_centre $gate [lindex $clusters 0]
  foreach cluster [lrange $clusters 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$gate_copies]
    set copy_net [odb::dbNet_create $block clock_gate_copy_${gate_copies}_clk]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $cluster
    incr gate_copies
  }
  incr gates_split
}
puts "clock: $gates_split clock gates split by location, $gate_copies copies added"
detailed_placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -apply_ndr none

# Clock gates on far leaves
# The tree builder hung a few clock gates on leaf nets up to 95 um away, and
# one gate's clock pin read 55 ps on the routed design (run 050). A gate
# farther than the reach from its driver moves to the nearest buffer that
# already drives a gate, which sits at the same level of the tree.
proc driver_of_pin {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

set gate_clocks {}
set gate_drivers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set driver [driver_of_pin $clock_pin]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend gate_clocks $clock_pin
      if {$driver ni $gate_drivers} {
        lappend gate_drivers $driver
      }
    }
  }
}
set moved 0
foreach clock_pin $gate_clocks {
  lassign [centre_of [$clock_pin getInst]] x y
  set nearest ""
  set nearest_distance 0
  foreach driver $gate_drivers {
    lassign [centre_of $driver] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  lassign [centre_of [driver_of_pin $clock_pin]] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $clock_gate_reach * $dbu && $nearest ne [driver_of_pin $clock_pin]} {
    $clock_pin disconnect
    $clock_pin connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}
puts "clock: $moved clock gates moved to a nearer leaf"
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
proc mean_flop_arrival {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [arrival_at [get_full_name $pin]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    fail "no flop clock arrival found on mesh_clk"
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
lassign [mean_flop_arrival] flop_mean flop_count
puts [format "clock: mean flop arrival %.1f ps over %d flops at %s" $flop_mean $flop_count $hold_corner]

# SRAM clock tree
# The twelve macro clock pins get a small balanced tree of their own. Its
# root buffer is fed from the net of the flop tree whose arrival, plus the
# macro tree's own insertion, puts the macros the lead in the settings
# ahead of the mean flop arrival. A first build from the tree's root
# measures that insertion.
proc tree_nets {net} {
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
      if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clock* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return [arrival_at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

set clock_root_net [[$block findBTerm mesh_clk] getNet]
set first_level [[driver_of [lindex [tree_nets $clock_root_net] 1]] getInst]

# Root buffers in line with the clock pin
# The tree builder places its root near the pin. It moves across to the
# pin's x, keeping its distance from the edge, so that the pin's net runs
# straight in on M7 and drops to the buffers in via stacks.
set pin_box [[$block findBTerm mesh_clk] getBBox]
lassign [$first_level getLocation] root_x root_y
set root_x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$first_level getMaster] getWidth]) / 2}]
$first_level setLocation $root_x $root_y

proc macro_arrivals {{group *}} {
  set arrivals {}
  foreach item $::macro_clocks {
    if {[string match $group [lindex $item 2]]} {
      lappend arrivals [arrival_at "[[lindex $item 0] getName]/clk"]
    }
  }
  return $arrivals
}

# One tree for the banks' clock gates and one for the staging macros
# Built as one, the tree builder looked through the gates and padded the
# staging branch by 35 ps to match the banks behind them.
set feeds {}
dict for {group sinks} $macro_sinks {
  set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_root_$group]
  set macro_net [odb::dbNet_create $block macro_clock_$group]
  $macro_net setSigType CLOCK
  [$macro_root findITerm A] connect [[$first_level findITerm Y] getNet]
  [$macro_root findITerm Y] connect $macro_net
  $macro_root setLocation $root_x $root_y
  $macro_root setPlacementStatus PLACED
  foreach sink $sinks {
    $sink connect $macro_net
  }
  clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $clock_buffers -root_buf $macro_tree_root_buffer \
    -max_slew $clock_max_slew -max_skew $macro_clock_skew -apply_ndr none
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set arrivals [macro_arrivals $group]
  set feed_net [[$macro_root findITerm A] getNet]
  set insertion [expr {[tcl::mathfunc::max {*}$arrivals] - [net_arrival $feed_net]}]
  set wanted [expr {$flop_mean - $macro_clock_lead - $insertion}]
  puts [format "clock: %s macro tree insertion %.1f ps, feed wanted at %.1f ps" $group $insertion $wanted]

  # Nets of the flop tree near the root buffer, the clock port's own net
  # among them: the latest that still arrives before the wanted time, else
  # the earliest
  set best $clock_root_net
  set best_arrival [net_arrival $clock_root_net]
  foreach net [tree_nets $clock_root_net] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu) > $macro_clock_reach} {
      continue
    }
    set arrival [net_arrival $net]
    if {$arrival ne "" && $arrival <= $wanted && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best ne $feed_net} {
    [$macro_root findITerm A] disconnect
    [$macro_root findITerm A] connect $best
    estimate_parasitics -placement
  }
  dict set feeds $group [$best getName]
}

# The macro root adds its load to the flop tree, so the mean is taken again.
lassign [mean_flop_arrival] flop_mean
puts [format "clock: mean flop arrival %.1f ps with the macro trees, fed from %s" $flop_mean [dict values $feeds]]
# Flop tree held back where the macros' lead falls short
# A bank's clock gate adds its own delay below the macro tree, and that tree
# starts no earlier than the clock pin's net. Buffers go between the clock
# pin and the flop tree's root until every macro leads the flops by the set
# amount.
set delays 0
while {$delays < $root_delay_limit} {
  set lead [expr {$flop_mean - [tcl::mathfunc::max {*}[macro_arrivals]]}]
  if {$lead >= $macro_clock_lead} {
    break
  }
  set root_input [$first_level findITerm A]
  set feed [$root_input getNet]

  # A macro tree fed below the flop tree's root would be held back with it
  # (run 050 added four delays and gained nothing), so it moves up to the
  # net ahead of the new delay.
  set root_output [[$first_level findITerm Y] getNet]
  dict for {group sinks} $macro_sinks {
    set macro_input [[$block findInst macro_clock_root_$group] findITerm A]
    if {[$macro_input getNet] eq $root_output} {
      $macro_input disconnect
      $macro_input connect $feed
    }
  }

  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $root_delay_buffer] clock_root_delay$delays]
  set delay_net [odb::dbNet_create $block clock_root_delay${delays}_clk]
  $delay_net setSigType CLOCK
  $root_input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delay_net
  $root_input connect $delay_net
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  lassign [mean_flop_arrival] flop_mean
  puts [format "clock: lead %.1f ps under %d ps, root delay %d added, mean flop arrival %.1f ps" \
    $lead $macro_clock_lead $delays $flop_mean]
  incr delays
}

# Macro trees held back where a group leads too far
# The feed is chosen among a few nets of the flop tree, so a group can land
# above the ceiling. Run 050's first tree led the staging macros by 85.7 ps.
# Each delay loads the feed net, which moves the other group and the flops a
# little, so the leads are measured again after every delay.
set group_delays 0
while {$group_delays < $root_delay_limit} {
  lassign [mean_flop_arrival] flop_mean
  set late {}
  dict for {group sinks} $macro_sinks {
    set lead [expr {$flop_mean - [tcl::mathfunc::min {*}[macro_arrivals $group]]}]
    if {$lead > $macro_clock_ceiling} {
      set late [list $group $lead]
      break
    }
  }
  if {[llength $late] == 0} {
    break
  }
  lassign $late group lead
  set root_input [[$block findInst macro_clock_root_$group] findITerm A]
  set feed [$root_input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $root_delay_buffer] macro_clock_delay$group_delays]
  set delay_net [odb::dbNet_create $block macro_clock_delay${group_delays}_clk]
  $delay_net setSigType CLOCK
  $root_input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delay_net
  $root_input connect $delay_net
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  puts [format "clock: %s lead %.1f ps over %d ps, macro delay %d added" $group $lead $macro_clock_ceiling $group_delays]
  incr group_delays
}
lassign [mean_flop_arrival] flop_mean

foreach item $macro_clocks arrival [macro_arrivals] {
  puts [format "clock: %-34s arrives %6.1f ps, %5.1f ps ahead of the flops" [[lindex $item 0] getName] \
    $arrival [expr {$flop_mean - $arrival}]]
}

# Lead window
set leads [lmap arrival [macro_arrivals] {expr {$flop_mean - $arrival}}]
set lead_low [tcl::mathfunc::min {*}$leads]
set lead_high [tcl::mathfunc::max {*}$leads]
if {$lead_low < $macro_clock_lead || $lead_high > $macro_clock_ceiling} {
  fail [format "macro lead %.1f to %.1f ps leaves the window of %d to %d ps" \
    $lead_low $lead_high $macro_clock_lead $macro_clock_ceiling]
}

# Scan chains by clock leaf
# Stitched by location alone, neighbours in a chain sat on different
# branches of the tree, up to 40 ps apart, and 11,800 hold buffers went
# onto scan inputs. The mesh chains are stitched again here, leaf net by
# leaf net, so that most links join two flops under one clock buffer.
proc scan_input_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [driver_of $net]
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
        lappend queue [[$inst findITerm QN] getNet]
      } elseif {[regexp $::buffer_master_pattern [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Nearest neighbour from a point through a list of instances
proc nearest_order {instances from} {
  set order {}
  lassign $from x0 y0
  while {[llength $instances] > 0} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $instances]} {incr i} {
      lassign [centre_of [lindex $instances $i]] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set inst [lindex $instances $best]
    lappend order $inst
    lassign [centre_of $inst] x0 y0
    set instances [lreplace $instances $best $best]
  }
  return $order
}

set mesh_chains [expr {$scan_chains - 1}]
set chain_flops [dict create]
set old_buffers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chain_flops $chain [trace_chain $chain]
}

# Leaf groups of the mesh flops, west to east by their centre
set groups [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_reg_chain} {
    continue
  }
  foreach inst [dict get $chain_flops $chain] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set group_list {}
dict for {leaf members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend group_list [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
}
set group_list [lsort -real -index 1 $group_list]
set sequence {}
foreach group $group_list {
  foreach inst [lindex $group 3] {
    lappend sequence [list $inst [lindex $group 0]]
  }
}
puts "scan: [llength $sequence] mesh flops on [llength $group_list] clock leaves"

# Each chain takes an equal share of the sequence, runs north through the
# groups of its west half and back south through the rest.
set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $mesh_chains} {incr chain} {
  set first [expr {$chain * $total / $mesh_chains}]
  set last [expr {($chain + 1) * $total / $mesh_chains - 1}]
  set parts [dict create]
  foreach item [lrange $sequence $first $last] {
    dict lappend parts [lindex $item 1] [lindex $item 0]
  }
  set part_list {}
  dict for {leaf members} $parts {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend part_list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
  }
  set part_list [lsort -real -index 0 $part_list]
  set half [expr {[llength $part_list] / 2}]
  set up [lsort -real -index 1 [lrange $part_list 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $part_list $half end]]
  set order {}
  set here [list [lindex $part_list 0 0] 0]
  foreach part [concat $up $down] {
    set members [nearest_order [lindex $part 2] $here]
    lappend order {*}$members
    set here [centre_of [lindex $members end]]
  }
  lappend chains $order
}
set chains [linsert $chains $scan_reg_chain [dict get $chain_flops $scan_reg_chain]]

# Old links and the buffers that placement put on them
foreach chain [dict keys $chain_flops] {
  foreach inst [dict get $chain_flops $chain] {
    set driver [scan_input_driver $inst]
    while {$driver ne "" && [regexp $buffer_master_pattern [[[$driver getInst] getMaster] getName]]} {
      lappend old_buffers [$driver getInst]
      set input [[$driver getInst] findITerm A]
      set driver [driver_of [$input getNet]]
    }
    [$inst findITerm SI] disconnect
  }
}
# The old chain ends too, whose nets still carry the ports' names
foreach chain [dict keys $chain_flops] {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  $output disconnect
  if {$net eq "NULL" || [llength [$net getITerms]] > 1} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && ![regexp $buffer_master_pattern [[[$driver getInst] getMaster] getName]]} {
    $driver disconnect
    odb::dbNet_destroy $net
    continue
  }
  while {$driver ne "" && [regexp $buffer_master_pattern [[[$driver getInst] getMaster] getName]]} {
    lappend old_buffers [$driver getInst]
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
}
# A buffer that repair put on a flop's output can drive functional loads
# too. Only buffers left driving nothing are removed, last of a string first.
set removed 0
set left [lsort -unique $old_buffers]
while {1} {
  set kept {}
  foreach inst $left {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength $kept] == [llength $left]} {
    break
  }
  set left $kept
}
puts "scan: $removed buffers of the old links removed, [llength $left] kept for their functional loads"

# New links
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}
set report [open $stage_out/scan_chains.txt w]
puts $report "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
# A flop whose output reaches an output port through buffers and inverters
# alone doesn't end a chain either. The scan_out port would share that net,
# and the block's timing model then loads the functional output with the
# scan_out port's load table: reg_ack, whose flop ended chain 15, came out
# 170 ps late in the model.
proc drives_port {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp $::buffer_master_pattern [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

set chain 0
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    set inst [lindex $flops $i]
    if {![string match $sync_first_stage_pattern [$inst getName]] && ![drives_port $inst]} {
      break
    }
  }
  if {$i != $last} {
    set flops [concat [lrange $flops 0 [expr {$i - 1}]] [lrange $flops [expr {$i + 1}] end] [list [lindex $flops $i]]]
  }
  set clock [expr {$chain == $scan_reg_chain ? $scan_clock_port : "mesh_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts $report "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  incr chain
}
close $report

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
# Setup repair here changes only a few cells on failing paths, and the
# global route stage closes what it leaves. Sizing every cell together took
# 19,307 cells up in run 050 for a slack that routing gave back.
estimate_parasitics -placement
with_test_mode_released {repair_design}
repair_timing -setup -few_cells -setup_margin $cts_setup_margin
set test_ports [get_ports scan_en]
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent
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
