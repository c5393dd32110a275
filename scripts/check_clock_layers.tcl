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

# A shape is pin access when all its corners lie within reach of one pin
# of the net.
proc near_terminal {boxes points {reach ""}} {
  if {$reach eq ""} {
    set reach $::access_reach
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set inside 1
    foreach point $points {
      lassign $point x y
      if {$x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach} {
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

# Shapes of a routed wire: wire segments and patches with their layer and
# corners, vias with their layers and place
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  set decoder $::decoder
  set shapes {}
  set layer ""
  set previous ""
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $::odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lappend shapes [list wire $layer [list $previous $point]]
      }
      set previous $point
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {$previous ne ""} {
        lappend shapes [list via [list $bottom $top] [list $previous]]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$op == $::odb::dbWireDecoder_RECT && $previous ne ""} {
      # Patch corners count from the last point of the path.
      lassign [$decoder getRect] x0 y0 x1 y1
      lassign $previous x y
      lappend shapes [list patch $layer [list [list [expr {$x0 + $x}] [expr {$y0 + $y}]] [list [expr {$x1 + $x}] [expr {$y1 + $y}]]]]
    }
  }
  return $shapes
}

proc at {point} {
  return [format "(%.3f %.3f)" [expr {[lindex $point 0] / $::dbu}] [expr {[lindex $point 1] / $::dbu}]]
}

# The port net of mesh_clk has a stricter rule of its own, below.
set stack_ports [lsearch -all -inline -exact $clock_ports mesh_clk]
set stack_nets {}
foreach port $stack_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend stack_nets [[$bterm getNet] getName]
  }
}

set checked 0
foreach net $trunks {
  set name [$net getName]
  if {$name in $stack_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    miss "trunk $name is not routed"
    continue
  }
  incr checked
  set boxes [terminal_boxes $net]
  set found {}
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer points
    if {$kind eq "via"} {
      lassign $layer bottom top
      set reason [off_trunk [$bottom getRoutingLevel] $points $boxes]
      if {$reason eq ""} {
        set reason [off_trunk [$top getRoutingLevel] $points $boxes]
      }
      if {$reason ne ""} {
        lappend found "via [$bottom getName]-[$top getName] $reason at [at [lindex $points 0]]"
      }
      continue
    }
    set reason [off_trunk [$layer getRoutingLevel] $points $boxes]
    if {$reason ne ""} {
      set where [expr {$kind eq "wire" ? [lindex $points end] : [lindex $points 0]}]
      lappend found "[$layer getName] $kind $reason at [at $where]"
    }
  }
  if {[llength $found] > 0} {
    miss "trunk $name: [lindex $found 0] ([llength $found] shapes off [join $trunk_layers { and }])"
  }
}

# Port net of mesh_clk
# Below the trunk layers only the via stacks straight down to the net's
# loads are allowed: vias and their landing pads over a load pin. A landing
# pad is as long as the longest pad of the kit's vias on its layer, or as
# the layer's minimum area needs at its width (84 nm on M4 and M5). Every
# via and every wire or patch end there must lie within the longest such
# pad of a load pin's box.
set pad_length [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $low_level} {
    dict set pad_length [$layer getName] [expr {int(ceil([$layer getArea] / double([$layer getWidth])))}]
  }
}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {[dict exists $pad_length $name]} {
      dict set pad_length $name [expr {max([dict get $pad_length $name], [$box getDX], [$box getDY])}]
    }
  }
}
set pad_reach [tcl::mathfunc::max {*}[dict values $pad_length]]
puts "landing pads: [join [lmap {name length} $pad_length {format {%s %.3f} $name [expr {$length / $dbu}]}] {, }] um"

foreach port $stack_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getWire] eq "NULL"} {
    miss "port net of $port not found or not routed"
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $loads] == 0} {
    miss "port net of $port has no load"
    continue
  }
  set found {}
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer points
    if {$kind eq "via"} {
      lassign $layer bottom top
      if {[$top getRoutingLevel] > $high_level} {
        lappend found "via [$bottom getName]-[$top getName] above [lindex $trunk_layers end] at [at [lindex $points 0]]"
      } elseif {[$bottom getRoutingLevel] < $low_level && ![near_terminal $loads $points $pad_reach]} {
        lappend found "via [$bottom getName]-[$top getName] away from its loads at [at [lindex $points 0]]"
      }
      continue
    }
    set level [$layer getRoutingLevel]
    set where [at [lindex $points 0]]
    if {$level > $high_level} {
      lappend found "[$layer getName] $kind above [lindex $trunk_layers end] at $where"
      continue
    }
    if {$level >= $low_level} {
      continue
    }
    lassign $points first last
    set length [expr {max(abs([lindex $last 0] - [lindex $first 0]), abs([lindex $last 1] - [lindex $first 1]))}]
    set limit [dict get $pad_length [$layer getName]]
    if {$length > $limit} {
      lappend found [format "%s %s of %.3f um at %s, longer than a landing pad (%.3f um)" \
        [$layer getName] $kind [expr {$length / $dbu}] $where [expr {$limit / $dbu}]]
    } elseif {![near_terminal $loads $points $pad_reach]} {
      lappend found "[$layer getName] $kind away from its loads at $where"
    }
  }
  incr checked
  foreach item [lrange $found 0 9] {
    miss "port $port: $item"
  }
  if {[llength $found] > 0} {
    miss "port $port: [llength $found] shapes off the via stacks to its [llength $loads] loads"
  } else {
    puts "ok: port $port below [lindex $trunk_layers 0] only in via stacks to its [llength $loads] loads"
  }
}

puts "check_clock_layers: $checked nets checked, $misses misses"
exit [expr {$misses > 0}]
