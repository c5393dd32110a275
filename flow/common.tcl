# Loading, saving and checks shared by the stage scripts

source [file join [file dirname [info script]] settings.tcl]

set design inveruno_cfa

# The constraints take their mode and corner from the environment.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $setup_corner
set stage_out $::env(FLOW_OUT)
file mkdir $stage_out

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Liberty files or folders of them for each corner. The first file read sets
# the time unit, so the macros' views come last.
proc read_libraries {} {
  define_corners $::setup_corner $::hold_corner
  foreach corner [list $::setup_corner $::hold_corner] variable {FLOW_LIBS_SETUP FLOW_LIBS_HOLD} {
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
      fail "no Liberty given for corner $corner ($variable)"
    }
    set cells {}
    set macros {}
    foreach path $::env($variable) {
      if {[file isdirectory $path]} {
        set files [lsort [glob -nocomplain -directory $path *.lib *.lib.gz]]
      } elseif {[file exists $path]} {
        set files [list $path]
      } else {
        fail "Liberty $path is missing"
      }
      foreach file $files {
        if {[string match fakeram* [file tail $file]]} {
          lappend macros $file
        } else {
          lappend cells $file
        }
      }
    }
    if {[llength $cells] == 0 || [llength $macros] != 3} {
      fail "corner $corner has [llength $cells] cell libraries and [llength $macros] macro views"
    }
    foreach file [concat $cells $macros] {
      read_liberty -corner $corner $file
    }
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops any drop analysis.
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Every object query of the SDC must match something. The plain queries are
# wrapped while the file is read, and an empty answer without -quiet is kept.
proc read_constraints {} {
  set sdc $::env(FLOW_SDC)
  if {![file exists $sdc]} {
    fail "constraints $sdc are missing"
  }
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [::plain_QUERY {*}$args]
      if {[lsearch -exact $args -quiet] >= 0} {
        return $objects
      }
      if {[llength $objects] == 0} {
        lappend ::unmatched "QUERY $args"
        return $objects
      }
      # Each pattern of a list must match on its own too.
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-of_objects" ni $options && [llength $patterns] > 1} {
        foreach pattern $patterns {
          if {[llength [::plain_QUERY -quiet {*}$options $pattern]] == 0} {
            lappend ::unmatched "QUERY $pattern"
          }
        }
      }
      return $objects
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::plain_$query ::$query
  }
  if {$status} {
    fail "constraints could not be read: $message"
  }
  if {[llength $::unmatched] > 0} {
    foreach item $::unmatched {
      puts "  matches nothing: $item"
    }
    fail "[llength $::unmatched] constraint queries match nothing"
  }
}

proc check_unconstrained {} {
  set report $::stage_out/unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $report
  set handle [open $report]
  set found {}
  foreach line [split [read $handle] "\n"] {
    if {[string match -nocase *unconstrained* $line]} {
      lappend found $line
    }
  }
  close $handle
  if {[llength $found] > 0} {
    puts [join $found "\n"]
    fail "unconstrained endpoints, see $report"
  }
  puts "check: no unconstrained endpoint"
}

proc block_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Each macro must be placed and fixed, R0 or MY, inside the core, on the
# site grid in x with its M4 pins on the M4 tracks, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
  set errors {}
  set boxes {}
  foreach inst [block_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend errors "$name is oriented [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      lappend errors "$name is off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch != 0} {
        lappend errors "$name has [[$iterm getMTerm] getName] off the M4 tracks"
      }
      break
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $boxes] != 12} {
    lappend errors "[llength $boxes] macros found, 12 expected"
  }
  foreach error $errors {
    puts "  $error"
  }
  if {[llength $errors] > 0} {
    fail "[llength $errors] macro placement errors"
  }
  puts "check: [llength $boxes] macros legal"
}

# Every supply pin must sit on a supply net, and once the cells are legal the
# grid of each net must reach every one of them.
proc check_supplies {{grid 1}} {
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
        if {$errors < 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr errors
      }
    }
  }
  if {$errors > 0} {
    fail "$errors supply pins unconnected"
  }
  if {!$grid} {
    puts "check: every supply pin on its net"
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "grid of $net: $message"
    }
  }
  puts "check: every supply pin connected, VDD and VSS grids whole"
}

proc open_stage {{timing 1}} {
  read_db $::env(FLOW_IN)
  if {$timing} {
    read_libraries
    read_constraints
    set_wire_values
  }
}

proc save_stage {} {
  write_db $::stage_out/$::design.odb
  write_def $::stage_out/$::design.def
}

# Worst slack and total negative slack of one corner, in ps
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
  return [list $worst $total]
}
