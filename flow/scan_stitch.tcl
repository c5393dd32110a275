# Scan chains stitched by location after the first global placement
source [file join [file dirname [info script]] common.tcl]

open_stage 0
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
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
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set mesh_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  if {$port eq $scan_clock_port} {
    lappend reg_flops [list $inst $x $y]
  } elseif {$port eq "mesh_clk"} {
    lappend mesh_flops [list $inst $x $y]
  } else {
    fail "[$inst getName] is clocked from '$port'"
  }
}

# Mesh chains
# The flops are cut into strips of equal count from west to east, one strip
# a chain. Each chain runs north up the west half of its strip and back down
# the east half, so that both ends lie near the south edge.
set mesh_chains [expr {$scan_chains - 1}]
set mesh_flops [lsort -integer -index 1 $mesh_flops]
set total [llength $mesh_flops]
set chains {}
for {set chain 0} {$chain < $mesh_chains} {incr chain} {
  set first [expr {$chain * $total / $mesh_chains}]
  set last [expr {($chain + 1) * $total / $mesh_chains - 1}]
  set strip [lrange $mesh_flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [list mesh_clk [concat $up $down]]
}

# Register port chain, nearest neighbour from the south-west
set left $reg_flops
set order {}
set here {0 0}
while {[llength $left] > 0} {
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $left]} {incr i} {
    lassign [lindex $left $i] inst x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set item [lindex $left $best]
  lappend order $item
  set here [lrange $item 1 2]
  set left [lreplace $left $best $best]
}
set chains [linsert $chains $scan_reg_chain [list $scan_clock_port $order]]

# No chain may end on a synchronizer's first stage, so such a flop trades
# places with the one before it.
proc fix_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $::sync_first_stage_pattern [[lindex $flops $i 0] getName]]} {
      break
    }
  }
  if {$i != $last} {
    set flops [concat [lrange $flops 0 [expr {$i - 1}]] [lrange $flops [expr {$i + 1}] end] [list [lindex $flops $i]]]
  }
  if {[string match $::sync_first_stage_pattern [[lindex $flops end 0] getName]]} {
    fail "a chain can only end on a synchronizer's first stage"
  }
  return $flops
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitching
# scan_out is tied low in the netlist; the tie is cut and the port driven
# from the last flop of its chain.
set report [open $stage_out/scan_chains.txt w]
puts $report "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
set chain 0
foreach item $chains {
  lassign $item clock flops
  if {[llength $flops] == 0} {
    fail "chain $chain is empty"
  }
  set flops [fix_end $flops]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set tie_net [$output getNet]
  if {$tie_net ne "NULL"} {
    $output disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $output connect $net
  puts $report "chain $chain $clock [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $flops {
    puts $report "  [[lindex $flop 0] getName]"
  }
  puts "scan: chain $chain on $clock, [llength $flops] flops"
  incr chain
}
close $report

save_stage
