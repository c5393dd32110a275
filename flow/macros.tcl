# Macros, keep-outs and taps
source [file join [file dirname [info script]] common.tcl]

open_stage 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Core-relative microns to database units, on the site grid in x and the row grid in y
proc snap_x {x} {
  set site [expr {round($::site_width * $::dbu)}]
  return [expr {$::core_x + $site * round($x * $::dbu / $site)}]
}
proc snap_y {y} {
  set row [expr {round($::row_height * $::dbu)}]
  return [expr {$::core_y + $row * int(floor($y * $::dbu / $row))}]
}
# place_macro then moves the macro by less than a track, so that its M4 pins
# lie on the M4 tracks. The router reaches no pin off its track.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {[snap_x $x] / double($::dbu)}] [expr {[snap_y $y] / double($::dbu)}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-40s %-3s %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}
proc width_of {master_name} {
  return [expr {[[[ord::get_db] findMaster $master_name] getWidth] / double($::dbu)}]
}
proc height_of {master_name} {
  return [expr {[[[ord::get_db] findMaster $master_name] getHeight] / double($::dbu)}]
}

# Owner-table banks
# Flush with the south edge in mirrored pairs, bank 2k MY and 2k+1 R0, so
# both banks of a pair face their pins into the channel between them. Two
# pairs take each half, the outer ones flush with the west and east edges,
# and the gap in the middle holds the south pins and the register port.
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
  fail "[llength $banks] instances of $bank_master, 8 expected"
}
set bank_width [width_of $bank_master]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_gap [expr {($core_width - 4 * $pair_width - $south_gap) / 2}]
if {$pair_gap < 2 * $macro_halo} {
  fail [format "the bank pairs leave %.2f um between them" $pair_gap]
}
set pair_x [list 0 [expr {$pair_width + $pair_gap}] \
  [expr {($core_width + $south_gap) / 2}] [expr {$core_width - $pair_width}]]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [lindex $pair_x $pair]
  put [lindex $banks [expr {2 * $pair}]] $x 0 MY
  put [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $bank_channel}] 0 R0
}

# Staging buffers
# Under the data pins of the east half, forward buffer MY on the west and
# fill buffer R0 on the east, pins facing the channel between them.
set stages [instances_of $stage_master]
set checks [instances_of $check_master]
if {[llength $stages] != 2 || [llength $checks] != 2} {
  fail "[llength $stages] $stage_master and [llength $checks] $check_master found, 2 of each expected"
}
proc forward_first {instances} {
  foreach inst $instances {
    if {[string match *fwd* [$inst getName]]} {
      return [concat [list $inst] [lsearch -all -inline -not -exact $instances $inst]]
    }
  }
  return $instances
}
set stages [forward_first $stages]
set checks [forward_first $checks]
set stage_width [width_of $stage_master]
set stage_height [height_of $stage_master]
set stage_y [expr {$core_height - $north_band - $stage_height}]
set east_centre [expr {0.75 * $core_width}]
put [lindex $stages 0] [expr {$east_centre - $stage_channel / 2 - $stage_width}] $stage_y MY
put [lindex $stages 1] [expr {$east_centre + $stage_channel / 2}] $stage_y R0

# Check-bit macros back to back in the middle of the staging channel, each
# facing its own data macro. The first sits on the M9 strap grid, so that one
# VDD and one VSS strap cross its supply pins, and the second stands one
# keep-out away. A wider gap left rows between them too short for a strap of
# each net, and their rails were cut off from the grid.
set check_width [width_of $check_master]
set check_y [expr {$stage_y + ($stage_height - [height_of $check_master]) / 2}]
set strap_step [expr {$m9_pitch / 2}]
set first_strap [expr {$m9_offset + $m9_width / 2}]
set check_step [expr {$site_width * floor(($check_width + 2 * $macro_halo) / $site_width)}]
set steps [expr {round(($east_centre - $check_step / 2 + $check_strap_inset - $first_strap) / $strap_step)}]
set check_x [expr {$first_strap + $steps * $strap_step - $check_strap_inset}]
put [lindex $checks 0] $check_x $check_y R0
put [lindex $checks 1] [expr {$check_x + $check_step}] $check_y MY

check_macros

# Keep-outs and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage
