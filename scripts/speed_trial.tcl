# Failing setup endpoints of a routed database at one speed grade and corner, by class
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(TRIAL_CORNER)
set ::env(SIGNOFF_CORNER) $corner
set ::env(CFA_GRADE) $::env(TRIAL_GRADE)
set ::clock_tree_built 1
read_db $::env(TRIAL_DB)

define_corners $corner
set files [lsort [glob -directory $::env(TRIAL_LIBS) *.lib]]
set macro_files [lsearch -all -inline $files *fakeram*]
foreach file [concat [lsearch -all -inline -not $files *fakeram*] $macro_files] {
  read_liberty -corner $corner $file
}
read_spef $::env(TRIAL_SPEF)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(TRIAL_SPEF)

# SRAM margins
# The macros' views are typical only, so at the aged slow corner paths out of
# a macro must keep 125 ps and paths into one 30 ps (plan, SRAM models).
if {$corner eq "SS_aged"} {
  set read_margin 125.0
  set write_margin 30.0
} else {
  set read_margin 0.0
  set write_margin 0.0
}
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set limit 200000

# Endpoints within this many ps of their margin are classed too, so that a
# database that meets can be compared class by class with one that does not.
set window [expr {[info exists ::env(TRIAL_WINDOW)] ? double($::env(TRIAL_WINDOW)) : 0.0}]

# Each endpoint once, by its path of largest shortfall against its margin
set shortfall [dict create]
proc take {path margin} {
  set end [get_full_name [get_property $path endpoint]]
  set short [expr {$margin - [get_property $path slack]}]
  if {$short <= -$::window} {
    return
  }
  if {![dict exists $::shortfall $end] || [lindex [dict get $::shortfall $end] 0] < $short} {
    dict set ::shortfall $end [list $short $margin $path]
  }
}
foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $window -sort_by_slack] {
  take $path 0.0
}
if {$read_margin > 0} {
  foreach path [find_timing_paths -path_delay max -from $macros -group_path_count $limit -endpoint_path_count 1 \
                  -slack_max [expr {$read_margin + $window}] -sort_by_slack] {
    take $path $read_margin
  }
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  foreach path [find_timing_paths -path_delay max -to $macro_inputs -group_path_count $limit -endpoint_path_count 1 \
                  -slack_max [expr {$write_margin + $window}] -sort_by_slack] {
    take $path $write_margin
  }
}

# Class of a path, from its start and end points
proc path_class {path} {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_cell [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_cells -of_objects $start_pin]]}]
  set end_cell [expr {[get_property $end_pin is_port] ? "" : [get_full_name [get_cells -of_objects $end_pin]]}]
  set end_ref [expr {$end_cell eq "" ? "" : [get_property [get_cells $end_cell] ref_name]}]
  set start_ref [expr {$start_cell eq "" ? "" : [get_property [get_cells $start_cell] ref_name]}]
  if {[string match fakeram* $start_ref]} {
    return "SRAM read"
  }
  if {[string match fakeram* $end_ref]} {
    return "SRAM write"
  }
  if {[string match scan_* $start] || [string match scan_* $end]} {
    return "scan"
  }
  if {[string match mesh_* $start]} {
    return "mesh inputs"
  }
  if {$end_cell eq "" && [string match mesh_* $end]} {
    return "mesh outputs"
  }
  if {[string match ICG* $end_ref]} {
    if {[string match u_lookup.u_table.* $end_cell]} {
      return "bank clock gate enables"
    }
    return "other clock gate enables"
  }
  if {[string match *_pick* $start] || [string match *_pick* $end] || [string match *.pending_* $start]} {
    return "round-robin picks"
  }
  if {[string match u_req_tracker.f2_match* $end] || [string match u_req_tracker.f1_* $start]} {
    return "forward CAM match"
  }
  if {[regexp {^u_(fwd|fill)_stage\.} $end]} {
    return "staging buffers"
  }
  if {[string match u_regs.* $end]} {
    return "register port counters"
  }
  if {[string match u_*_tx.* $end]} {
    return "channel transmit registers"
  }
  if {[string match u_lookup.* $end]} {
    return "lookup pipeline"
  }
  if {[string match u_req_tracker.* $end]} {
    return "request tracker state"
  }
  if {[string match u_fwd_tracker.* $end]} {
    return "forward tracker state"
  }
  set unit [lindex [split $end .] 0]
  return "other, ending in $unit"
}

# Logic depth and the cell and wire shares of a path's delay
# A step from an instance's input to its output is a cell delay; a step from
# an output to the next input is wire. Buffers and inverters are stages but
# not logic.
proc path_shape {path} {
  set points [get_property $path points]
  set cell_delay 0.0
  set wire_delay 0.0
  set stages 0
  set logic 0
  set previous_instance ""
  set previous_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$instance ne "" && $instance eq $previous_instance} {
        set cell_delay [expr {$cell_delay + $step}]
        incr stages
        set ref [get_property [get_cells $instance] ref_name]
        if {![regexp {^(BUF|INV|HB)} $ref]} {
          incr logic
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous_instance $instance
    set previous_arrival $arrival
  }
  return [list $stages $logic $cell_delay $wire_delay]
}

set classes [dict create]
dict for {end entry} $shortfall {
  lassign $entry short margin path
  dict lappend classes [path_class $path] $entry
}
proc failing_in {entries} {
  set count 0
  foreach entry $entries {
    if {[lindex $entry 0] > 0} {
      incr count
    }
  }
  return $count
}

set report [open $::env(TRIAL_REPORT) w]
puts $report "speed trial: grade $::env(TRIAL_GRADE), corner $corner, SRAM margins $read_margin ps out of a macro and $write_margin ps into one"
set failing 0
dict for {end entry} $shortfall {
  if {[lindex $entry 0] > 0} {
    incr failing
  }
}
puts $report "speed trial: $failing failing endpoints, [dict size $shortfall] within $window ps of their margin"
puts $report [format "%-34s %6s %6s %9s %7s %6s %9s %9s  %s" class window failing worst_ps stages logic cell_ps wire_ps "worst path"]
set order {}
dict for {class entries} $classes {
  set worst [lindex [lsort -real -decreasing -index 0 $entries] 0]
  lappend order [list $class [lindex $worst 0] [list [llength $entries] [failing_in $entries]] $worst]
}
foreach item [lsort -real -decreasing -index 1 $order] {
  lassign $item class short count worst
  lassign $worst short margin path
  lassign [path_shape $path] stages logic cell_delay wire_delay
  set slack [get_property $path slack]
  puts $report [format "%-34s %6d %6d %9.1f %7d %6d %9.1f %9.1f  %s to %s (margin %.0f)" $class {*}$count [expr {-$short}] \
    $stages $logic $cell_delay $wire_delay [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $margin]
}
close $report

# The worst path of each class in full
set detail [open $::env(TRIAL_REPORT).paths w]
foreach item [lsort -real -decreasing -index 1 $order] {
  lassign $item class short count worst
  lassign $worst short margin path
  puts $detail "== $class"
  close $detail
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -fields {fanout capacitance slew} -digits 1 >> $::env(TRIAL_REPORT).paths
  set detail [open $::env(TRIAL_REPORT).paths a]
}
close $detail

# Classes watched by the plan that may have no failing endpoint
set watched [open $::env(TRIAL_REPORT) a]
puts $watched "worst path of each watched class"
foreach {class query} {
  "forward CAM match"  {-to [get_cells u_req_tracker.f2_match*]}
  "mesh inputs"        {-from [get_ports mesh_*]}
  "mesh outputs"       {-to [get_ports mesh_*]}
  "SRAM read"          {-from $macros}
  "SRAM write"         {-to [get_pins -of_objects $macros -filter "direction == input"]}
  "bank clock gate enables" {-to [get_cells u_lookup.u_table.*u_icg]}
} {
  set paths [find_timing_paths -path_delay max {*}[eval list $query] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $watched [format "%-34s no path" $class]
    continue
  }
  set path [lindex $paths 0]
  lassign [path_shape $path] stages logic cell_delay wire_delay
  puts $watched [format "%-34s %9.1f %7d %6d %9.1f %9.1f  %s to %s" $class [get_property $path slack] \
    $stages $logic $cell_delay $wire_delay [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $watched
