# Pins in the order of pin_order.txt
source [file join [file dirname [info script]] common.tcl]

open_stage 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Ports by bus, bits in rising order
set bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base [list $index $name]
  } else {
    dict lappend bits $name [list 0 $name]
  }
}

set order_file [file join [file dirname [info script]] pin_order.txt]
set handle [open $order_file]
set edges [dict create north {} south {}]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign $line edge base
  if {![dict exists $bits $base]} {
    fail "$base of $order_file is no port"
  }
  foreach bit [lsort -integer -index 0 [dict get $bits $base]] {
    dict lappend edges $edge [lindex $bit 1]
  }
  dict unset bits $base
}
close $handle
if {[dict size $bits] > 0} {
  fail "ports missing from $order_file: [dict keys $bits]"
}

# Track positions of the pin layers
proc track_x {layer x} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set k [expr {max(0, round(($x * $::dbu - $origin) / double($step)))}]
  return [expr {($origin + $k * $step) / double($::dbu)}]
}

proc place_row {pins x_start x_end y} {
  set count [llength $pins]
  set step [expr {($x_end - $x_start) / double($count)}]
  if {$step < $::pin_pitch} {
    fail [format "%d pins on %.1f um leave %.3f um between pins" $count [expr {$x_end - $x_start}] $step]
  }
  set index 0
  foreach pin $pins {
    set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
    set x [track_x $layer [expr {$x_start + ($index + 0.5) * $step}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d from %.2f to %.2f um, %.3f um apart" $count $x_start $x_end $step]
}

set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# North: req, snp, rsp and the agent ID over the west half, dat over the east
# half. Spread evenly over the whole width, the 658 west pins ran 1.4 um past
# the middle.
set west_pins {}
set east_pins {}
foreach pin [dict get $edges north] {
  if {[string match mesh_dat_* $pin]} {
    lappend east_pins $pin
  } else {
    lappend west_pins $pin
  }
}
set core_middle [expr {($core_left + $core_right) / 2}]
place_row $west_pins $core_left $core_middle $die_top
place_row $east_pins $core_middle $core_right $die_top

# South: a row in the middle of the gap between the two halves of the bank
# row, with the clock pin in its place in the order and the tree's root
# straight above it. The pins listed before it run west from it and the
# rest east, with M5 next to it on both sides. A row from the clock pin at
# the gap's middle reached bank 4 and crowded its corner in global routing.
set clock_port mesh_clk
set banks [instances_of $bank_master]
set gap_west $core_left
set gap_east $core_right
foreach bank $banks {
  set box [$bank getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  if {$east <= $core_middle && $east > $gap_west} {
    set gap_west $east
  }
  if {$west >= $core_middle && $west < $gap_east} {
    set gap_east $west
  }
}
if {[llength $banks] == 0 || $gap_west == $core_left || $gap_east == $core_right} {
  fail "no gap found in the middle of the bank row"
}
set south [dict get $edges south]
set clock_index [lsearch -exact $south $clock_port]
if {$clock_index < 0} {
  fail "$clock_port is not in the south order"
}
set row_start [expr {($gap_west + $gap_east - ([llength $south] - 1) * $south_pin_spacing) / 2}]
set root_x [track_x M7 [expr {$row_start + $clock_index * $south_pin_spacing}]]
set south_west [lreverse [lrange $south 0 [expr {$clock_index - 1}]]]
set south_east [lrange $south [expr {$clock_index + 1}] end]
foreach pins [list $south_west $south_east] direction {-1 1} {
  set index 0
  foreach pin $pins {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    set x [track_x $layer [expr {$root_x + $direction * ($index + 1) * $south_pin_spacing}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
    incr index
  }
}
set south_start [expr {$root_x - [llength $south_west] * $south_pin_spacing}]
set south_end [expr {$root_x + [llength $south_east] * $south_pin_spacing}]
if {$south_start < $gap_west || $south_end > $gap_east} {
  fail [format "south pins run from %.2f to %.2f um, past the gap from %.2f to %.2f um" \
    $south_start $south_end $gap_west $gap_east]
}
puts [format "pins: %d south from %.2f to %.2f um, %s at %.3f um" [llength $south] $south_start $south_end \
  $clock_port $root_x]

# Band in front of the south row, at most half filled by the global placer,
# which alone reads it: the global placement stage takes it away again, since
# the legaliser would refuse the taps under it.
set band [odb::dbBlockage_create $block [expr {round($south_start * $dbu)}] [$core yMin] \
  [expr {round($south_end * $dbu)}] [expr {[$core yMin] + round($pin_band_depth * $dbu)}]]
$band setMaxDensity $pin_band_density
puts [format "pins: band of %.1f um in front of the south row at most %d%% full" $pin_band_depth $pin_band_density]

# Bands under the staging data macros
# Their pins face the channel between them, and the wires of the logic below
# turn up into it around the macros' lower corners. On the narrower core of
# release 1.4, global routing found one to five places over capacity there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $stage_master} {
    continue
  }
  set box [$inst getBBox]
  set band [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - round($stage_band_depth * $dbu)}] \
    [$box xMax] [$box yMin]]
  $band setMaxDensity $stage_band_density
}
puts [format "pins: bands of %.1f um under the staging macros at most %d%% full" $stage_band_depth $stage_band_density]

# Clock pin
# 0.16 um is the first M7 width above the minimum that the layer's width
# table allows, so that the chip can land a trunk of a fifth of the minimum
# width's resistance. Its neighbours keep the M7 spacing to a wide shape
# (0.072 um) and one M7 track for access.
set clock_pin_width 0.16
set clock_pin_clearance 0.136
place_pin -pin_name $clock_port -layer M7 -location [list $root_x $die_bottom] \
  -pin_size [list $clock_pin_width $clock_pin_width] -force_to_die_boundary

set clock_box [[$block findBTerm $clock_port] getBBox]
set clearance Inf
foreach pin $south {
  if {$pin ne $clock_port} {
    set box [[$block findBTerm $pin] getBBox]
    set distance [expr {max([$box xMin] - [$clock_box xMax], [$clock_box xMin] - [$box xMax]) / double($dbu)}]
    set clearance [expr {min($clearance, $distance)}]
  }
}
if {[$clock_box dx] < round($clock_pin_width * $dbu) || $clearance < $clock_pin_clearance} {
  fail [format "%s is %.3f um wide and %.3f um from its nearest neighbour" $clock_port \
    [expr {[$clock_box dx] / double($dbu)}] $clearance]
}
puts [format "check: %s on M7, %.3f um wide, %.3f um clear" $clock_port [expr {[$clock_box dx] / double($dbu)}] $clearance]

# Clock ports, so that the abstract says USE CLOCK
foreach port {mesh_clk reg_clk} {
  [$block findBTerm $port] setSigType CLOCK
}

# Every port placed on its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "[$bterm getName] is not placed"
  }
}
puts "check: [llength [dict get $edges north]] pins north, [llength $south] south"

save_stage
