# Clock trunks of the routed design on M6 and M7 only
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow route_settings.tcl]

set design_file $::env(CHECK_DESIGN)
set clock_ports [expr {[info exists ::env(CHECK_CLOCK_PORTS)] ? $::env(CHECK_CLOCK_PORTS) : {mesh_clk reg_clk}}]
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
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
set tech [ord::get_db_tech]
set low_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set high_level [[$tech findLayer [lindex $trunk_layers end]] getRoutingLevel]

# Wire that reaches a pin from the trunk layers may lie below them within
# this distance of the pin, which takes the via stack and its landing pads.
set access_reach [expr {round(1.0 * $dbu)}]

# Clock nets, traced from the clock ports through buffers, inverters and
# clock gates. A net is a trunk when no register or macro clock pin is
# among its loads.
set repeater_pattern {^(BUF|INV|HB|ICG)}
set trunks {}
set leaves 0
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "clock port $port not found"
    continue
  }
  lappend queue [$bterm getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp $repeater_pattern [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$loads > 0 && $sinks == 0} {
    lappend trunks $net
  } else {
    incr leaves
  }
}
puts "clock nets: [llength $trunks] trunks, $leaves leaf nets"
if {[llength $trunks] == 0} {
  miss "no clock trunk found"
}

# Pin boxes of a net, widened by the access reach
proc terminal_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A shape is pin access when all its corners lie near one pin of the net.
proc near_terminal {boxes points} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set inside 1
    foreach point $points {
      lassign $point x y
      if {$x < $x0 - $::access_reach || $x > $x1 + $::access_reach ||
          $y < $y0 - $::access_reach || $y > $y1 + $::access_reach} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return 1
    }
  }
  return 0
}

# A shape off the trunk layers passes only as pin access: below them and
# near a pin of the net.
proc off_trunk {level points boxes} {
  if {$level >= $::low_level && $level <= $::high_level} {
    return ""
  }
  if {$level > $::high_level} {
    return "above [lindex $::trunk_layers end]"
  }
  if {![near_terminal $boxes $points]} {
    return "away from its pins"
  }
  return ""
}

set decoder [odb::dbWireDecoder]
set checked 0
foreach net $trunks {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    miss "trunk $name is not routed"
    continue
  }
  incr checked
  set boxes [terminal_boxes $net]
  set found {}
  set layer ""
  set previous ""
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
      if {$op == $::odb::dbWireDecoder_JUNCTION} {
        set previous "junction"
      }
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne "junction"} {
        set reason [off_trunk [$layer getRoutingLevel] [list $previous $point] $boxes]
        if {$reason ne ""} {
          lappend found [format "%s wire %s at (%.3f %.3f)" [$layer getName] $reason \
            [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]]
        }
      }
      set previous $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {$previous ne "" && $previous ne "junction"} {
        set reason [off_trunk [$bottom getRoutingLevel] [list $previous] $boxes]
        if {$reason eq ""} {
          set reason [off_trunk [$top getRoutingLevel] [list $previous] $boxes]
        }
        if {$reason ne ""} {
          lappend found [format "via %s-%s %s at (%.3f %.3f)" [$bottom getName] [$top getName] $reason \
            [expr {[lindex $previous 0] / $dbu}] [expr {[lindex $previous 1] / $dbu}]]
        }
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$op == $::odb::dbWireDecoder_RECT && $previous ne "" && $previous ne "junction"} {
      # Patch corners count from the last point of the path.
      lassign [$decoder getRect] x0 y0 x1 y1
      lassign $previous x y
      set x0 [expr {$x0 + $x}]
      set x1 [expr {$x1 + $x}]
      set y0 [expr {$y0 + $y}]
      set y1 [expr {$y1 + $y}]
      set reason [off_trunk [$layer getRoutingLevel] [list [list $x0 $y0] [list $x1 $y1]] $boxes]
      if {$reason ne ""} {
        lappend found [format "%s patch %s at (%.3f %.3f)" [$layer getName] $reason [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
      }
    }
  }
  if {[llength $found] > 0} {
    miss "trunk $name: [lindex $found 0] ([llength $found] shapes off [join $trunk_layers { and }])"
  }
}

puts "check_clock_layers: $checked trunks checked, $misses misses"
exit [expr {$misses > 0}]
