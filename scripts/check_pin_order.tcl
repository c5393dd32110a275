# Routed pins against the pin order file and the interface specification
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(CHECK_DESIGN)
set order_file [expr {[info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : [file join [file dirname [info script]] .. flow pin_order.txt]}]
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "ok: $message"
}

foreach file [list $design_file $order_file] {
  if {![file exists $file]} {
    miss "no file at $file"
    exit 1
  }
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
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Rules of the interface specification (sections Ports and Pin order)
set north_count 1303
set south_count 115
set south_patterns {mesh_clk mesh_rst_n mesh_cold_rst_n reg_* scan_* test_mode}
set east_patterns {mesh_dat_*}
set clock_ports {mesh_clk reg_clk}
set clock_pin mesh_clk
set clock_pin_layer M7
set clock_pin_width 0.16
set clock_pin_clearance 0.136
set tech [ord::get_db_tech]
set low [[$tech findLayer $signal_layer_min] getRoutingLevel]
set high [[$tech findLayer $signal_layer_max] getRoutingLevel]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Order file: edge and bus, west to east
set handle [open $order_file]
set file_edge [dict create]
set file_rank [dict create]
set rank 0
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign $line edge base
  if {$edge ni {north south} || [llength $line] != 2} {
    miss "unreadable line in $order_file: $line"
    continue
  }
  if {[dict exists $file_edge $base]} {
    miss "$base listed twice in $order_file"
  }
  set rule [expr {[matches $base $south_patterns] ? "south" : "north"}]
  if {$edge ne $rule} {
    miss "$base is listed $edge in $order_file, the specification puts it $rule"
  }
  dict set file_edge $base $edge
  dict set file_rank $base [incr rank]
}
close $handle

# Routed pins
set pins [dict create north {} south {}]
set boxes [dict create]
set seen [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $supply_layers} {
          miss "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base -> index
  if {$index eq ""} {
    set index 0
  }
  dict set seen $base 1
  if {![dict exists $file_edge $base]} {
    miss "$name is not in the pin order"
    continue
  }
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    miss "$name has [llength $bpins] pins, one shape expected"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set level [$layer getRoutingLevel]
  if {$level < $low || $level > $high || [$layer getName] ni $pin_layers} {
    miss "$name is on [$layer getName]"
  }
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    miss "$name does not touch the north or south edge"
    continue
  }
  if {$edge ne [dict get $file_edge $base]} {
    miss "$name is on the $edge edge, the order file puts it [dict get $file_edge $base]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$edge eq "north"} {
    set east [matches $base $east_patterns]
    if {$east && $x < $middle} {
      miss [format "%s lies in the west half (x %.3f um)" $name [expr {$x / $dbu}]]
    } elseif {!$east && $x > $middle} {
      miss [format "%s lies in the east half (x %.3f um)" $name [expr {$x / $dbu}]]
    }
  }
  dict lappend pins $edge [list $x [dict get $file_rank $base] $index $name]
  dict set boxes $name [list $edge [$box xMin] [$box xMax]]
}
dict for {base edge} $file_edge {
  if {![dict exists $seen $base]} {
    miss "$base of the order file is no port"
  }
}

# Clock pins
set before $misses
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    miss "clock port $port not found"
  } elseif {[$bterm getSigType] ne "CLOCK"} {
    miss "$port is USE [$bterm getSigType], CLOCK expected"
  }
}
if {[dict exists $boxes $clock_pin]} {
  lassign [dict get $boxes $clock_pin] edge x0 x1
  set layer [[[lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ne $clock_pin_layer} {
    miss "$clock_pin is on $layer, $clock_pin_layer expected"
  }
  set width [expr {($x1 - $x0) / $dbu}]
  if {$width < $clock_pin_width} {
    miss [format "%s is %.3f um wide, at least %.3f um expected" $clock_pin $width $clock_pin_width]
  }
  set nearest [list "no pin" Inf]
  dict for {name box} $boxes {
    lassign $box other_edge other_x0 other_x1
    if {$name eq $clock_pin || $other_edge ne $edge} {
      continue
    }
    set distance [expr {max($other_x0 - $x1, $x0 - $other_x1) / $dbu}]
    if {$distance < [lindex $nearest 1]} {
      set nearest [list $name $distance]
    }
  }
  if {[lindex $nearest 1] < $clock_pin_clearance} {
    miss [format "%s is %.3f um from %s, at least %.3f um expected" $clock_pin [lindex $nearest 1] \
      [lindex $nearest 0] $clock_pin_clearance]
  }
  if {$misses == $before} {
    pass [format "%s on %s, %.3f um wide, %.3f um clear of %s, clock pins USE CLOCK" $clock_pin $layer $width \
      [lindex $nearest 1] [lindex $nearest 0]]
  }
} else {
  miss "clock pin $clock_pin not found on an edge"
}

# Order along each edge: bus by bus as in the file, bits from 0 up
foreach edge {north south} expected [list $north_count $south_count] {
  set routed [lsort -integer -index 0 [dict get $pins $edge]]
  # lsort is stable, so the bits keep their order within each bus.
  set wanted [lsort -integer -index 2 $routed]
  set wanted [lsort -integer -index 1 $wanted]
  set out_of_order 0
  set first {}
  foreach pin $routed want $wanted {
    if {[lindex $pin 3] ne [lindex $want 3]} {
      if {$out_of_order == 0} {
        set first "[lindex $pin 3] stands where [lindex $want 3] belongs"
      }
      incr out_of_order
    }
  }
  if {$out_of_order > 0} {
    miss "$out_of_order $edge pins out of order, first: $first"
  } else {
    pass "[llength $routed] $edge pins in the order of the order file"
  }
  if {[llength $routed] != $expected} {
    miss "[llength $routed] pins on the $edge edge, $expected expected"
  }
}

if {$misses > 0} {
  puts "check_pin_order: $misses misses"
  exit 1
}
puts "check_pin_order: pass"
