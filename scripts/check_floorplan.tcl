# Placed design against the floorplan and scan targets
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(CHECK_DESIGN)
set chains_file $::env(CHECK_CHAINS)
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "ok: $message"
}

if {![file exists $design_file]} {
  miss "no design at $design_file"
  exit 1
}
if {[file extension $design_file] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Flow settings
if {$signal_layer_min ne "M1" || $signal_layer_max ne "M7"} {
  miss "signal layers are $signal_layer_min to $signal_layer_max, not M1 to M7"
}
if {$supply_layers ne {M8 M9}} {
  miss "supply straps are on $supply_layers, not M8 and M9"
}
foreach layer $pin_layers {
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    miss "pin layer $layer is no signal layer"
  }
}

# Outline and utilization
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - 2.0) > 0.1} {
  miss [format "core aspect %.2f, not 2:1" $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.2f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
# The placed design is held to a window that leads to the routed target,
# because the tree, the hold buffers and repair add about 5 points.
set utilization [expr {100.0 * $used / $core_area}]
lassign $placed_utilization_window low high
if {[info exists ::env(CHECK_ROUTED)]} {
  # A routed design is held to the routed target by check_utilization.
  puts [format "skip: utilization %.1f%% of a routed design, which the placement window does not judge" $utilization]
} elseif {$utilization < 100.0 * $low || $utilization > 100.0 * $high} {
  miss [format "utilization %.1f%% outside the placement window of %.0f%% to %.0f%%" $utilization [expr {100.0 * $low}] [expr {100.0 * $high}]]
} else {
  pass [format "utilization %.1f%%, window %.0f%% to %.0f%% for %.0f%% routed" $utilization [expr {100.0 * $low}] [expr {100.0 * $high}] [expr {100.0 * $target_utilization}]]
}

# Macros: orientation, banks on the south edge, staging buffers in the north-east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  miss "[llength $macros] macros, 12 expected"
}
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    miss "$name is oriented [$inst getOrient], not R0 or MY"
  }
  switch [[$inst getMaster] getName] \
    $bank_master {
      # Placed on the pin tracks, a bank may stand up to one row above the edge.
      if {[$box yMin] - [$core yMin] >= round($row_height * $dbu)} {
        miss "bank $name is not flush with the south edge"
      }
    } \
    $stage_master - $check_master {
      if {[$box xMin] < $core_middle_x || [$box yMin] < $core_middle_y - [$box dy]} {
        miss "staging macro $name lies outside the north-east"
      }
    }
}

# Keep-outs: no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 10} {
        miss "[$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within [format %.2f $macro_halo] um of a macro"
} elseif {$intruders > 10} {
  miss "[expr {$intruders - 10}] more cells within keep-outs"
}

# Pins: sides, layers and order
set order_file [file join [file dirname [info script]] .. flow pin_order.txt]
set handle [open $order_file]
set side [dict create]
set rank [dict create]
set position 0
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lassign $line edge base
    dict set side $base $edge
    dict set rank $base [incr position]
  }
}
close $handle
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $supply_layers} {
          miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base -> index
  if {$index eq ""} {
    set index 0
  }
  if {![dict exists $side $base]} {
    miss "$name is not in the pin order"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    miss "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} {
    miss "$name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  if {$edge ne [dict get $side $base]} {
    miss "$name is on the $edge edge, not the [dict get $side $base]"
  }
  if {[string match mesh_dat_* $name] && $x < $core_middle_x} {
    miss "$name lies in the west half"
  }
  if {$edge eq "north"} {
    lappend north [list $x [dict get $rank $base] $index $name $layer]
  }
}
# Pins alternate between the pin layers, so pins of one layer stand at
# least two pin pitches apart, less one track for the snap to the tracks.
set north [lsort -integer -index 0 $north]
set previous {}
set last_on [dict create]
set order_misses 0
set spacing_misses 0
foreach pin $north {
  lassign $pin x pin_rank index name layer
  if {$previous ne "" && ($pin_rank < [lindex $previous 1] || ($pin_rank == [lindex $previous 1] && $index < [lindex $previous 2]))} {
    incr order_misses
  }
  set track [[[ord::get_db_tech] findLayer $layer] getPitch]
  if {[dict exists $last_on $layer] && $x - [dict get $last_on $layer] < round(2 * $pin_pitch * $dbu) - $track} {
    incr spacing_misses
  }
  dict set last_on $layer $x
  set previous $pin
}
if {$order_misses > 0} {
  miss "$order_misses north pins out of the pin order"
}
if {$spacing_misses > 0} {
  miss "$spacing_misses north pins closer than [expr {2 * $pin_pitch}] um to the last pin on their layer"
}
if {[llength $north] > 1} {
  set mean [expr {([lindex $north end 0] - [lindex $north 0 0]) / $dbu / ([llength $north] - 1)}]
  if {$mean < $pin_pitch} {
    miss [format "north pins %.3f um apart on average" $mean]
  }
}
if {$order_misses == 0 && $spacing_misses == 0} {
  pass "[llength $north] north pins in order, [expr {2 * $pin_pitch}] um apart on each layer"
}

# Supply wires: rails on M1 and M2, straps on the supply layers. The via
# stacks between them carry small patches (DRCFILL) on the layers they cross.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    miss "no $net_name net"
    continue
  }
  set layers [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set allowed [expr {[$box getWireShapeType] eq "FOLLOWPIN" ? {M1 M2} : $supply_layers}]
      if {$layer ni $allowed} {
        dict incr layers "$layer ([$box getWireShapeType])"
      }
    }
  }
  if {[dict size $layers] > 0} {
    miss "$net_name has wires on [dict keys $layers]"
  } else {
    pass "$net_name rails on M1 and M2, straps on $supply_layers"
  }
}

# Signal layers: the limit stored by the flow, and any routed wire
set top_level [[[ord::get_db_tech] findLayer $signal_layer_max] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  miss "signal routing allowed up to level [$block getMaxRoutingLayer], above $signal_layer_max"
}
set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in $paths && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
if {[llength $high] > 0} {
  miss "[llength $high] signal nets routed above $signal_layer_max, first [lindex $high 0]"
} else {
  pass "no signal wire above $signal_layer_max"
}

# Scan chains: the file and the netlist must agree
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

# SI pins and ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp $::buffer_master_pattern [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set listed {}
set chains {}
if {![file exists $chains_file]} {
  miss "no chain list at $chains_file"
} else {
  set handle [open $chains_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
      lappend chains [list $chain $clock $length]
      dict set listed $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
      dict lappend listed $chain $flop
    }
  }
  close $handle
}
if {[llength $chains] != $scan_chains} {
  miss "[llength $chains] chains listed, $scan_chains expected"
}
set reg_chains 0
set mesh_lengths {}
foreach item $chains {
  lassign $item chain clock length
  set flops [dict get $listed $chain]
  if {[llength $flops] != $length} {
    miss "chain $chain lists [llength $flops] flops, its header $length"
  }
  if {$clock eq $scan_clock_port} {
    incr reg_chains
  } else {
    lappend mesh_lengths [llength $flops]
  }
  if {[string match $sync_first_stage_pattern [lindex $flops end]]} {
    miss "chain $chain ends on [lindex $flops end]"
  }
  # Follow the chain from scan_in from SI to SI, through the buffers that repair put in
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$input getNet]
  set traced {}
  set ends_at_port 0
  while {[llength $traced] <= [llength $flops]} {
    lassign [scan_loads $net] next ports
    if {[llength $next] != 1} {
      set ends_at_port [expr {"scan_out\[$chain\]" in $ports && [llength $next] == 0}]
      break
    }
    set next [lindex $next 0]
    lappend traced [$next getName]
    set port [clock_port [[$next findITerm CLK] getNet]]
    if {$port ne $clock} {
      miss "[$next getName] in chain $chain is clocked from $port, the chain from $clock"
    }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$traced ne $flops} {
    miss "chain $chain in the design differs from its list ([llength $traced] flops traced)"
  }
  if {!$ends_at_port} {
    miss "scan_out\[$chain\] is not driven by the last flop of chain $chain"
  }
}
if {$reg_chains != 1} {
  miss "$reg_chains chains on $scan_clock_port, exactly one expected"
}
if {[llength $mesh_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$mesh_lengths]
  set longest [tcl::mathfunc::max {*}$mesh_lengths]
  if {$longest - $shortest > 1} {
    miss "mesh chains from $shortest to $longest flops"
  } else {
    pass "[llength $mesh_lengths] mesh chains of $shortest to $longest flops, $reg_chains on $scan_clock_port"
  }
}
set unchained 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} {
      incr unchained
    }
  }
}
if {$unchained > 0} {
  miss "$unchained scan flops in no chain"
}

puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]
