# Power grid: M1 and M2 rails, M8 and M9 straps, stacks down to the rails and macro pins
source [file join [file dirname [info script]] common.tcl]

open_stage 0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M9 straps become the block's supply pins, where the chip grid lands.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# The first M8 strap goes midway between two rails, with its centre line on
# an M8 track. The offset places the centre line. A strap 40 nm off the
# midline left spacing errors on M8 and V8 at every rail stack beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M8]]
lassign [$m8_tracks getGridPatternY 0] track_origin track_count track_pitch
set core_bottom [[$block getCoreArea] yMin]
set gap $m8_first_gap
while {1} {
  set centre [expr {$core_bottom + round(($gap + 0.5) * $row_height * $dbu)}]
  set off [expr {($centre - $track_origin) % $track_pitch}]
  if {min($off, $track_pitch - $off) <= 2} {
    break
  }
  if {[incr gap] > $m8_first_gap + 16} {
    fail "no row gap of the M8 straps lies on an M8 track"
  }
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [expr {($gap + 0.5) * $row_height}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# Narrow stacks leave the vertical signal tracks of M3, M5 and M7 free
# between the straps. The default cut pitch puts the two V6 cuts of a stack
# 34 nm apart, where the deck wants 45, so the stacks take the pitch of the
# kit's via rule (78 nm) instead.
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns \
  -cut_pitch [list $via_cut_pitch_stack $via_cut_pitch_stack]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m8_m9

# Macro grid
# Only stacks from the M9 straps down to the macros' M4 supply pins.
define_pdn_grid -name macros -macro -cells [list $bank_master $stage_master $check_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $stack_columns \
  -cut_pitch [list $via_cut_pitch_stack $via_cut_pitch_stack]

pdngen

# Narrowed stacks beside the keep-outs
# Where a macro's keep-out cuts an M9 strap, the stack under that strap is
# narrowed. Beside the end of an M8 strap that stops at the same keep-out,
# its M8 pad came 75 nm from the strap end, where the deck wants 80 nm next
# to so short an edge (M8.S.5). Such stacks are taken out. Their rails keep
# the full stacks under the other straps, while a narrowed stack away from
# a strap end stays, since it can be the only feed of a short row.
set full_width [expr {round($m9_width * $dbu)}]
set strap_width [expr {round($m8_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set reach [expr {round($m9_width * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set strap_ends {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDY] == $strap_width} {
        lappend strap_ends [list [$box xMin] [$box yCenter]] [list [$box xMax] [$box yCenter]]
      }
    }
  }
}
proc beside_strap_end {x y} {
  foreach end $::strap_ends {
    lassign $end end_x end_y
    if {abs($end_x - $x) <= $::reach && abs($end_y - $y) <= $::row_step} {
      return 1
    }
  }
  return 0
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set narrowed {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      lassign [$box getViaXY] x y
      if {[$box getDX] < $full_width && ($y - $core_bottom) % $row_step == 0 && [beside_strap_end $x $y]} {
        lappend narrowed "$x $y"
      }
    }
    # A stack is its vias and the short pads between them.
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set point [$box getViaXY]
      } elseif {[$box getDX] < $full_width && [$box getDY] < $full_width} {
        set point [list [$box xCenter] [$box yCenter]]
      } else {
        continue
      }
      if {"$point" in $narrowed} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "grid: $removed shapes of narrowed stacks beside M8 strap ends removed"

check_supplies

save_stage
