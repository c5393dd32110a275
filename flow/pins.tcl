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

# South: in the gap between the two halves of the bank row, where the
# register port sits and the clock tree has its root
set south [dict get $edges south]
set span [expr {[llength $south] * $south_pin_spacing}]
set south_start [expr {($core_left + $core_right - $span) / 2}]
place_row $south $south_start [expr {$south_start + $span}] $die_bottom

# Every port placed on its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "[$bterm getName] is not placed"
  }
}
puts "check: [llength [dict get $edges north]] pins north, [llength $south] south"

save_stage
