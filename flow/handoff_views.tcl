# Abstract, netlists and parasitics of the routed block
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

set design inveruno_cfa
set out $::env(HANDOFF_OUT)
file mkdir $out

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

# Supply pins
# The grid's pins are its M9 straps. The M8 straps become pins too, so that
# the chip grid can join the block on either layer. The database is not saved.
set strap_layer [lindex $supply_layers 0]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$block findNet $name]
  if {$bterm eq "NULL" || $net eq "NULL"} {
    fail "no supply port $name"
  }
  set added 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne $strap_layer} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  if {$added == 0} {
    fail "$name has no straps on $strap_layer"
  }
  puts "supply: $name gets $added $strap_layer strap pins"
}

# Abstract
# Every layer in use is blocked over the whole block. Only the signal layers
# are kept as obstructions, because the implant layers mean nothing to a
# router and M8 and M9 carry the supply pins.
set low [[$tech findLayer $signal_layer_min] getRoutingLevel]
set high [[$tech findLayer $signal_layer_max] getRoutingLevel]
set signal_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $low && $level <= $high} {
    lappend signal_layers [$layer getName]
  }
}
set raw_lef $out/$design.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set handle [open $raw_lef]
set lines [split [read $handle] "\n"]
close $handle
file delete $raw_lef

set kept [list "# inveruno_cfa abstract, written by flow/handoff_views.tcl from the routed database"]
set in_obs 0
set keep_layer 1
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
    set keep_layer 1
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set keep_layer [expr {[lindex $words 1] in $signal_layers}]
  }
  if {($in_obs && !$keep_layer) || [string match #* $line]} {
    continue
  }
  lappend kept $line
}
set handle [open $out/$design.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# Netlists
# One with every instance, taps and fillers included, for layout-versus-
# schematic, and one with only the logic, for timing and simulation.
write_verilog $out/${design}_physical.v
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out/$design.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
