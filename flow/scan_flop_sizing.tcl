# Scan flops sized in place of the repair buffers behind them

# Repair buffers a weak SDFHx1 output rather than size the flop. Each flop
# with such buffers is tried as SDFHx2 of its own flavour with the buffers'
# loads on its output net, and the timer's slew on that net decides.
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc worst_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Trial merge
# A buffer qualifies when repair put it in, its output reaches no port and
# no clock pin, and it keeps the polarity.
set trials {}
foreach flop [$block getInsts] {
  if {![regexp {^SDFHx1(_ASAP7_75t_(R|L|SL))$} [[$flop getMaster] getName] -> flavour]} {
    continue
  }
  set flop_net [[$flop findITerm QN] getNet]
  if {$flop_net eq "NULL" || [$flop_net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffers {}
  foreach input [input_pins $flop_net] {
    set buffer [$input getInst]
    if {[$buffer getSourceType] ne "TIMING" || [$buffer isDoNotTouch]
        || ![[sta::find_liberty_cell [[$buffer getMaster] getName]] is_buffer]} {
      continue
    }
    set buffer_net [output_net $buffer]
    if {$buffer_net eq "NULL" || [$buffer_net getSigType] ne "SIGNAL" || [llength [$buffer_net getBTerms]] > 0} {
      continue
    }
    set loads [input_pins $buffer_net]
    set clocked 0
    foreach load $loads {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend buffers [list $input $buffer $buffer_net $loads]
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }

  foreach item $buffers {
    lassign $item input buffer buffer_net loads
    $input disconnect
    foreach load $loads {
      $load connect $flop_net
    }
  }
  $flop swapMaster [$db findMaster SDFHx2$flavour]
  lappend trials [list $flop $flavour $flop_net $buffers]
}

# Keep or undo
# Every net is timed before the first edit, so that the timer updates once.
estimate_parasitics -placement
set scene [sta::find_scene $setup_corner]
set results {}
foreach trial $trials {
  set flop_net [lindex $trial 2]
  lappend results [worst_net_slew $flop_net] [expr {[[get_nets [$flop_net getName]] capacitance $scene max] * 1e15}]
}

set removed 0
set swapped 0
set kept 0
set area_change 0.0
set largest_taken 0.0
set smallest_left inf
foreach trial $trials {slew capacitance} $results {
  lassign $trial flop flavour flop_net buffers
  if {$slew <= $scan_flop_slew_limit} {
    foreach item $buffers {
      lassign $item input buffer buffer_net
      set area_change [expr {$area_change - [master_area [$buffer getMaster]]}]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      incr removed
    }
    set area_change [expr {$area_change + [master_area [$flop getMaster]] - [master_area [$db findMaster SDFHx1$flavour]]}]
    set largest_taken [expr {max($largest_taken, $capacitance)}]
    incr swapped
  } else {
    foreach item $buffers {
      lassign $item input buffer buffer_net loads
      foreach load $loads {
        $load connect $buffer_net
      }
      $input connect $flop_net
    }
    $flop swapMaster [$db findMaster SDFHx1$flavour]
    set smallest_left [expr {min($smallest_left, $capacitance)}]
    incr kept
  }
}
puts [format "scan flop sizing: %d buffers removed, %d flops to SDFHx2, %d left with their buffers, cell area %+.1f um2" \
  $removed $swapped $kept $area_change]
puts [format "scan flop sizing: largest load taken %.2f fF, smallest load left %.2f fF" $largest_taken $smallest_left]

# Repair what the merged nets miss
estimate_parasitics -placement
repair_design
