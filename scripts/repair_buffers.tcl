# Repair buffers of a routed design, grouped by the net that they repair
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(CHECK_DESIGN)
set report_file $::env(CHECK_REPORT)
set stage_list [expr {[info exists ::env(CHECK_STAGES)] ? $::env(CHECK_STAGES) : ""}]

if {![file exists $design_file]} {
  puts "MISS: no design at $design_file"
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
set die_top [expr {[[$block getDieArea] yMax] / $dbu}]

# Thresholds
# A tree counts as a fanout tree from this many end loads, and as a long
# net where its farthest load lies this far from the driver.
set fanout_limit 16
set long_net_um 40.0

# Stage that first holds each buffer
# The names carry a counter shared by every repair command, so a name is
# traced to its stage by the component lists of the stage layouts, given
# in flow order as stage=file.def.
set first_stage [dict create]
foreach item $stage_list {
  lassign [split $item =] stage file
  if {![file exists $file]} {
    puts "MISS: no layout of stage $stage at $file"
    exit 1
  }
  set handle [open $file]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+\S+\s+\+\s+SOURCE\s+TIMING} $line -> name]} {
      set name [string map {\\ {}} $name]
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
    }
  }
  close $handle
}

# Cells, nets and pins
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

proc inserted {inst} {
  set master [$inst getMaster]
  return [expr {[$inst getSourceType] eq "TIMING" && [$master getType] eq "CORE"
                && [regexp $::buffer_master_pattern [$master getName]]}]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan-only nets, as the cell classes count them
set scan_nets [dict create]
proc scan_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::scan_nets $net]} {
    return [dict get $::scan_nets $net]
  }
  dict set ::scan_nets $net 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
    incr loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SI SE} && [[$inst getMaster] isSequential]} {
      continue
    }
    if {![regexp $::buffer_master_pattern [[$inst getMaster] getName]] || ![scan_only [output_net $inst]]} {
      return 0
    }
  }
  dict set ::scan_nets $net [expr {$loads > 0}]
  return [expr {$loads > 0}]
}

# Class of an inserted buffer
proc buffer_class {inst} {
  set name [$inst getName]
  if {[on_clock_net $inst]} {
    return clock
  } elseif {[scan_only [output_net $inst]]} {
    return scan
  } elseif {[string match hold* $name]} {
    return hold
  } elseif {[string match input* $name] || [string match output* $name]} {
    return port
  }
  return repair
}

# Driver of a net: an output pin or an input port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc bterm_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Half perimeter of a net's pins
proc net_hpwl {net} {
  set points {}
  foreach bterm [$net getBTerms] {
    lappend points [bterm_xy $bterm]
  }
  foreach iterm [$net getITerms] {
    lappend points [iterm_xy $iterm]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Root net of a buffer: up through inserted buffers to the first other driver
proc root_net {inst} {
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm $driver]} {
      return $net
    }
    set up [$driver getInst]
    if {![inserted $up] || [on_clock_net $up]} {
      return $net
    }
    set net [input_net $up]
  }
  return $net
}

# Kind of a driver or load pin
proc pin_kind {pin} {
  if {[string match *dbBTerm $pin]} {
    return port
  }
  set inst [$pin getInst]
  set master [$inst getMaster]
  set pin_name [[$pin getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  } elseif {[string match ICG* [$master getName]]} {
    return [expr {$pin_name eq "SE" ? "scan" : "gate"}]
  } elseif {[$master isSequential]} {
    return [expr {$pin_name in {SI SE} ? "scan" : "flop"}]
  } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  return logic
}

# Trees
# Each tree is walked from its root net down through every inserted buffer
# to the end loads. Hold, port and scan buffers on the way are walked through
# but not counted as repair.
set trees [dict create]
proc walk_tree {root} {
  set driver [driver_of $root]
  if {$driver eq ""} {
    set origin [list none "" 0.0 0.0]
  } elseif {[string match *dbBTerm $driver]} {
    set origin [list port [$driver getName] {*}[bterm_xy $driver]]
  } else {
    set origin [list [pin_kind $driver] [[$driver getInst] getName] {*}[iterm_xy $driver]]
  }
  lassign $origin kind name root_x root_y
  set master [expr {$kind in {port none} ? "" : [[[$driver getInst] getMaster] getName]}]
  set loads [dict create port 0 macro 0 gate 0 scan 0 flop 0 tie 0 logic 0]
  set span 0.0
  set hpwl 0.0
  set buffers {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net depth
    set hpwl [expr {$hpwl + [net_hpwl $net]}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      dict incr loads port
      lassign [bterm_xy $bterm] x y
      set span [expr {max($span, abs($x - $root_x) + abs($y - $root_y))}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[inserted $inst] && ![on_clock_net $inst] && [output_net $inst] ne "NULL"} {
        lappend buffers [list $inst [expr {$depth + 1}]]
        lappend pending [list [output_net $inst] [expr {$depth + 1}]]
        continue
      }
      dict incr loads [pin_kind $iterm]
      lassign [iterm_xy $iterm] x y
      set span [expr {max($span, abs($x - $root_x) + abs($y - $root_y))}]
    }
  }
  return [list $kind $name $master $root_x $root_y $loads $span $hpwl $buffers]
}

# Group of a tree, first rule that fits
proc tree_group {kind name master root_y loads span} {
  set total 0
  dict for {key count} $loads {
    incr total $count
  }
  if {$kind eq "port" && abs($root_y - $::die_top) < 1.0} {
    return north_inputs
  } elseif {$kind eq "port" && $name eq "scan_en"} {
    return scan_enable
  } elseif {$kind eq "port"} {
    return south_inputs
  } elseif {[dict get $loads port] > 0} {
    return outputs
  } elseif {$kind eq "macro"} {
    return macro_outputs
  } elseif {[dict get $loads macro] > 0} {
    return macro_inputs
  } elseif {$kind eq "tie"} {
    return constants
  } elseif {$total >= $::fanout_limit} {
    return fanout
  } elseif {$span >= $::long_net_um} {
    return long_nets
  } elseif {$kind eq "flop"} {
    return flop_outputs
  } elseif {[regexp {^(FA|HA|MAJ)} $master]} {
    return adder_outputs
  }
  return local
}

# Repair buffers and their trees
set repair_count 0
foreach inst [$block getInsts] {
  if {![inserted $inst] || [buffer_class $inst] ne "repair"} {
    continue
  }
  incr repair_count
  set root [root_net $inst]
  if {![dict exists $trees $root]} {
    dict set trees $root [walk_tree $root]
  }
}

set groups {north_inputs south_inputs scan_enable outputs macro_outputs macro_inputs constants fanout long_nets flop_outputs adder_outputs local}
foreach group $groups {
  dict set group_trees $group 0
  dict set group_count $group 0
  dict set group_area $group 0.0
  dict set group_loads $group 0
  dict set group_span $group 0.0
  dict set group_masters $group [dict create]
}
set stage_count [dict create]
set tree_rows {}
set buffer_rows {}
set counted 0
dict for {root tree} $trees {
  lassign $tree kind name master root_x root_y loads span hpwl buffers
  set group [tree_group $kind $name $master $root_y $loads $span]
  set total 0
  dict for {key count} $loads {
    incr total $count
  }
  set repair 0
  set repair_area 0.0
  set other 0
  foreach item $buffers {
    lassign $item inst depth
    set class [buffer_class $inst]
    if {$class ne "repair"} {
      incr other
      continue
    }
    incr repair
    set area [area_of $inst]
    set repair_area [expr {$repair_area + $area}]
    set master [[$inst getMaster] getName]
    set buffer_name [$inst getName]
    set stage [expr {[dict exists $first_stage $buffer_name] ? [dict get $first_stage $buffer_name] : "-"}]
    regexp {^[a-z_]+} $buffer_name prefix
    if {$prefix ni {rebuffer load_slew}} {
      set prefix other
    }
    dict incr stage_count "$group $prefix $stage"
    set masters [dict get $group_masters $group]
    dict incr masters $master
    dict set group_masters $group $masters
    lassign [$inst getLocation] x y
    set own [output_net $inst]
    lappend buffer_rows [join [list $buffer_name $master [format %.4f $area] \
      [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] $stage $group [$root getName] $depth \
      [expr {[llength [$own getITerms]] - 1 + [llength [$own getBTerms]]}] [format %.1f [net_hpwl $own]]] \t]
  }
  if {$repair == 0} {
    continue
  }
  incr counted $repair
  dict incr group_trees $group
  dict incr group_count $group $repair
  dict set group_area $group [expr {[dict get $group_area $group] + $repair_area}]
  dict incr group_loads $group $total
  dict set group_span $group [expr {max([dict get $group_span $group], $span)}]
  lappend tree_rows [join [list [$root getName] $group $kind $name [format %.1f $root_x] [format %.1f $root_y] \
    $total [dict get $loads flop] [dict get $loads gate] [dict get $loads macro] [dict get $loads port] \
    [dict get $loads scan] [dict get $loads logic] [format %.1f $span] [format %.1f $hpwl] $repair \
    [format %.2f $repair_area] $other] \t]
}

# Tables
file mkdir [file dirname $report_file]
set handle [open [file rootname $report_file]_trees.tsv w]
puts $handle [join {root_net group driver_kind driver x y loads flop_loads gate_loads macro_loads port_loads scan_loads logic_loads span_um hpwl_um repair_buffers repair_area_um2 other_buffers} \t]
puts $handle [join $tree_rows \n]
close $handle
set handle [open [file rootname $report_file]_buffers.tsv w]
puts $handle [join {buffer master area_um2 x y first_stage group root_net depth output_loads output_hpwl_um} \t]
puts $handle [join $buffer_rows \n]
close $handle

set lines [list [format "%-14s %7s %8s %9s %10s %9s  %s" group trees buffers "area um2" "mean load" "max span" "main cells"]]
set total_count 0
set total_area 0.0
foreach group $groups {
  set trees_in [dict get $group_trees $group]
  set count [dict get $group_count $group]
  set area [dict get $group_area $group]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
  set mean [expr {$trees_in > 0 ? double([dict get $group_loads $group]) / $trees_in : 0.0}]
  set masters [lsort -stride 2 -index 1 -integer -decreasing [dict get $group_masters $group]]
  set main {}
  foreach {master number} [lrange $masters 0 7] {
    lappend main "[regsub {_ASAP7_75t_} $master _] $number"
  }
  lappend lines [format "%-14s %7d %8d %9.1f %10.1f %9.1f  %s" $group $trees_in $count $area $mean \
    [dict get $group_span $group] [join $main ", "]]
}
lappend lines [format "%-14s %7d %8d %9.1f" total [dict size $trees] $total_count $total_area]

# Buffers by group and by the stage and name that made them
if {[dict size $first_stage] > 0} {
  set columns {}
  foreach item $stage_list {
    set stage [lindex [split $item =] 0]
    foreach prefix {rebuffer load_slew other} {
      foreach group $groups {
        if {[dict exists $stage_count "$group $prefix $stage"]} {
          lappend columns "$prefix $stage"
          break
        }
      }
    }
  }
  foreach key [dict keys $stage_count] {
    if {[lindex $key 2] eq "-" && "[lindex $key 1] -" ni $columns} {
      lappend columns "[lindex $key 1] -"
    }
  }
  set header [format "%-14s" group]
  foreach column $columns {
    append header [format " %16s" [join $column @]]
  }
  lappend lines "" $header
  foreach group $groups {
    set row [format "%-14s" $group]
    foreach column $columns {
      set key "$group $column"
      append row [format " %16d" [expr {[dict exists $stage_count $key] ? [dict get $stage_count $key] : 0}]]
    }
    lappend lines $row
  }
}

# The scan_en tree, by class
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_classes [dict create]
foreach item [lindex [walk_tree $scan_enable] end] {
  dict incr scan_classes [buffer_class [lindex $item 0]]
}
lappend lines "" "scan_en tree: [lsort -stride 2 [dict get [dict merge {scan 0 repair 0} $scan_classes]]] buffers by class"
puts [join $lines \n]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle

# Every repair buffer in exactly one tree
if {$counted != $repair_count} {
  puts "MISS: trees hold $counted of $repair_count repair buffers"
  exit 1
}
puts "repair_buffers: $repair_count repair buffers in [dict size $trees] trees"
