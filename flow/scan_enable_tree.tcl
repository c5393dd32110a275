# scan_en buffer tree by location, behind the port buffer

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Groups of at most limit items within span, halved along the longer side
# Each item is {object x y}. A group over the limit is cut at a multiple of
# the limit, so that all groups but one come out full.
proc split_by_location {items limit span} {
  set by_x [lsort -integer -index 1 $items]
  set by_y [lsort -integer -index 2 $items]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  set count [llength $items]
  if {$count <= $limit && max($width, $height) <= $span} {
    return [list $items]
  }
  set sorted [expr {$width >= $height ? $by_x : $by_y}]
  set parts [expr {($count + $limit - 1) / $limit}]
  set first [expr {$parts > 1 ? $count * ($parts / 2) / $parts : $count / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $first end] $limit $span]]
}

foreach cell [list $scan_enable_leaf_cell $scan_enable_branch_cell] {
  foreach pattern $dont_use_cells {
    if {[string match $pattern $cell]} {
      fail "scan_en tree cell $cell is on the dont-use list"
    }
  }
}

# Port buffer
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [input_pins $port_net]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![regexp $buffer_master_pattern [[$port_buffer getMaster] getName]]} {
  fail "scan_en has no port buffer of its own"
}
set root_net [output_net $port_buffer]
# The port buffer drives the root across half the block, so it takes the
# branch cell in place of the small one that port buffering chose.
$port_buffer swapMaster [[ord::get_db] findMaster $scan_enable_branch_cell]

# Enables behind the old buffers
# Global placement buffered scan_en on its own. Its buffers and inverters
# are taken out, and an enable behind an odd count of inverters would have
# been inverted, so it stops the stage.
set enables {}
set old_buffers {}
set old_nets {}
set pending [list $root_net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inversions]
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $buffer_master_pattern $master]} {
      lappend old_buffers $inst
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend old_nets $next
        lappend pending $next [expr {$inversions + [string match INV* $master]}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
      lappend enables $iterm
    } else {
      fail "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] with $inversions inversions"
    }
  }
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "scan_en tree: [llength $enables] enables, [llength $old_buffers] buffers of global placement removed"

# Levels
# Leaves take the enables, branches the buffers of the level below, up to a
# single root that the port buffer drives. The branch span doubles with each
# level, so that the sparse top levels still merge. Each buffer lies at its
# group's centre, and detailed placement makes it legal.
set dbu [$block getDbUnitsPerMicron]
set items {}
foreach iterm $enables {
  set box [[$iterm getInst] getBBox]
  lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set tree_nets {}
while {$level == 0 || [llength $items] > 1} {
  if {$level == 0} {
    set limit $scan_enable_leaf_loads
    set span [expr {round($scan_enable_leaf_span * $dbu)}]
    set master [[ord::get_db] findMaster $scan_enable_leaf_cell]
  } else {
    set limit $scan_enable_branch_loads
    set span [expr {round($scan_enable_branch_span * $dbu) << ($level - 1)}]
    set master [[ord::get_db] findMaster $scan_enable_branch_cell]
  }
  set groups [split_by_location $items $limit $span]
  set items {}
  set index 0
  foreach group $groups {
    set name $scan_enable_prefix${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setSourceType TIMING
    # A net named like its driver breaks the SPEF read-back and the
    # simulator's netlist reader.
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    lappend tree_nets $net

    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend items [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan_en tree: level $level, [llength $groups] [$master getName] for at most $limit loads each"
  incr level
}
[lindex $items 0 0] connect $root_net

# Slew and load of the tree at the setup corner
estimate_parasitics -placement
set scene [sta::find_scene $setup_corner]
set worst_slew 0.0
set worst_load 0.0
foreach net [concat [list $root_net] $tree_nets] {
  set sta_net [get_nets [$net getName]]
  set load [expr {[$sta_net capacitance $scene max] * 1e15}]
  if {$load > $worst_load} {
    set worst_load $load
    set load_net [$net getName]
  }
  foreach pin [get_pins -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin [get_full_name $pin]
    }
  }
}
puts [format "scan_en tree: %d levels, worst slew %.1f ps at %s, largest load %.1f fF on %s" \
  $level $worst_slew $slew_pin $worst_load $load_net]
