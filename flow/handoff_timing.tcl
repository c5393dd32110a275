# Timing model or resolved constraints of the routed block, one corner a session
source [file join [file dirname [info script]] common.tcl]

set kind $::env(HANDOFF_KIND)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view_name $::env(HANDOFF_NAME)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
if {$kind ni {model constraints}} {
  fail "unknown view kind $kind"
}

# The constraints fall back to the layout's speed grade, so a view must name
# its own.
if {![info exists ::env(CFA_GRADE)] || $::env(CFA_GRADE) eq ""} {
  fail "no speed grade given for $view_name (CFA_GRADE)"
}
set grade $::env(CFA_GRADE)

read_db $::env(HANDOFF_DB)

# Libraries of the corner
# With several corners loaded, the fast model took the slow corner's clock
# to output, so each session reads one.
define_corners $corner
set cells {}
set macros {}
foreach file [lsort [glob -nocomplain -directory $::env(HANDOFF_LIBS) *.lib]] {
  if {[string match fakeram* [file tail $file]]} {
    lappend macros $file
  } else {
    lappend cells $file
  }
}
if {[llength $cells] == 0 || [llength $macros] != 3} {
  fail "$::env(HANDOFF_LIBS) has [llength $cells] cell libraries and [llength $macros] macro views"
}
foreach file [concat $cells $macros] {
  read_liberty -corner $corner $file
}

# The mean clock arrival that the port budgets refer to is taken on the
# extracted wires, so the parasitics come before the constraints.
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The model is written without port drivers, because a driving cell on the
# clock port is counted into every arc of it and the chip brings its own.
if {$kind eq "model"} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
}
read_constraints
if {$kind eq "model"} {
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
}
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# View as the writer gives it
if {$kind eq "model"} {
  set view $stage_out/${view_name}_$corner.lib
  write_timing_model -scene $corner -library_name ${view_name}_$corner $view.raw
  # The timer's own minimum period of each clock, with the corner's derates,
  # from register to register as the writer takes it
  set timer_period [dict create]
  foreach clock [all_clocks] {
    dict set timer_period [get_name $clock] [expr {[sta::find_clk_min_period $clock 0] * 1e12}]
  }
  set title "/* $design timing model of speed grade $grade at $corner with the corner's derates in every arc, written by flow/handoff_timing.tcl from the routed database */"
} else {
  set view $stage_out/${view_name}_$mode.sdc
  write_sdc -digits 4 $view.raw
  set title "# $design constraints of speed grade $grade in mode $mode with the derates of $corner, written by flow/handoff_timing.tcl from the routed database"
}
set handle [open $view.raw]
set lines [split [read $handle] "\n"]
close $handle
file delete $view.raw

# Derates in the delay arcs
# The model writer takes its checks from the derated timer but leaves the
# derates out of every delay arc, so an aged model had the delays of its
# fresh one. Each delay table is scaled here by the ratio of its path's
# derated time to its plain time, both taken in this session, and the model
# then times the block as the sign-off does at this corner. The chip must
# leave the block's instance without a derate of its own.
if {$kind eq "model"} {
  if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] "\n"]]} {
    fail "the model is not in ps"
  }

  # Delay tables: pin, related pin, arc type, early or late, table and the
  # lines of its values. The writer puts the early times into the groups
  # with an sdf_cond.
  set tables {}
  set stack {}
  set index 0
  foreach line $lines {
    set bare [regsub -all {"[^"]*"} $line {""}]
    set opens [regexp -all {\{} $bare]
    set closes [regexp -all {\}} $bare]
    if {$opens > 1} {
      fail "model line [expr {$index + 1}]: two groups open on one line"
    }
    if {$opens == 1} {
      set group ""
      set name ""
      regexp {^\s*(\w+)\s*\(([^)]*)\)} $line -> group name
      lappend stack [list $group [string trim $name "\" "] $index]
      if {$group eq "timing"} {
        set pin ""
        foreach outer [lreverse [lrange $stack 0 end-1]] {
          if {[lindex $outer 0] eq "pin"} {
            set pin [lindex $outer 1]
            break
          }
        }
        if {$pin eq ""} {
          fail "model line [expr {$index + 1}]: a timing group outside a pin"
        }
        set arc [dict create pin $pin related "" type combinational early 0 tables {}]
      }
    } elseif {[lindex $stack end 0] eq "timing"} {
      if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set arc related $related
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        dict set arc type $type
      } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        dict set arc early 1
      }
    }
    for {set step 0} {$step < $closes} {incr step} {
      if {[llength $stack] == 0} {
        fail "model line [expr {$index + 1}]: unbalanced braces"
      }
      lassign [lindex $stack end] group name first
      set stack [lrange $stack 0 end-1]
      if {$group in {cell_rise cell_fall} && [lindex $stack end 0] eq "timing"} {
        dict lappend arc tables [list $group [expr {$first + 1}] [expr {$index - 1}]]
      } elseif {$group eq "timing"} {
        set type [dict get $arc type]
        if {$type eq "min_clock_tree_path"} {
          dict set arc early 1
        }
        foreach table [dict get $arc tables] {
          if {$type ni {rising_edge falling_edge combinational combinational_rise combinational_fall min_clock_tree_path max_clock_tree_path}} {
            fail "no derate rule for the $type arc of [dict get $arc pin]"
          }
          lappend tables [list [dict get $arc pin] [dict get $arc related] $type [dict get $arc early] {*}$table]
        }
      }
    }
    incr index
  }
  if {[llength $stack] > 0 || [llength $tables] == 0} {
    fail "the model has unbalanced braces or no delay table"
  }

  # Clock sources
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clock_of [get_full_name $source] $clock
    }
  }

  # Worst time of a table's path in ps, as the timer stands. A clock tree
  # arc is the clock's latency, as the timer reports it, and a clock to
  # output arc the arrival after the launching edge.
  proc path_time {pin related type early edge} {
    global clock_of latency
    set min_max [expr {$early ? "min" : "max"}]
    set times {}
    if {[string match *_clock_tree_path $type]} {
      if {[llength [dict get $clock_of $pin]] != 1} {
        fail "port $pin carries [llength [dict get $clock_of $pin]] clocks"
      }
      set clock [dict get $clock_of $pin]
      set name [get_name $clock]
      if {![info exists latency($name)]} {
        set report $::stage_out/latency_$name.rpt
        report_clock_latency -clock $clock -digits 4 > $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $text]
        if {[llength $found] != 6} {
          fail "latency of $name not read from $report"
        }
        set latency($name) [dict create rise [lrange $found 1 2] fall [lrange $found 4 5]]
        file delete $report
      }
      return [lindex [dict get $latency($name) $edge] [expr {$early ? 0 : 1}]]
    }
    set port [get_ports -quiet $pin]
    if {[llength $port] != 1} {
      fail "model pin $pin is no port"
    }
    if {$type in {rising_edge falling_edge}} {
      if {![dict exists $clock_of $related] || [llength [dict get $clock_of $related]] != 1} {
        fail "related pin $related of $pin carries no single clock"
      }
      set clock [dict get $clock_of $related]
      set launch [lindex [$clock waveform] [expr {$type eq "rising_edge" ? 0 : 1}]]
      set from [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
      foreach end [find_timing_paths $from $clock -${edge}_to $port -path_delay $min_max] {
        lappend times [expr {([$end data_arrival_time] - $launch) * 1e12}]
      }
    } else {
      foreach end [find_timing_paths -from [get_ports $related] -${edge}_to $port -path_delay $min_max] {
        set points [get_property $end points]
        lappend times [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      }
    }
    if {[llength $times] == 0} {
      fail "no $min_max $edge path from $related to $pin"
    }
    return [tcl::mathfunc::$min_max {*}$times]
  }

  set derated {}
  foreach table $tables {
    lassign $table pin related type early name
    lappend derated [path_time $pin $related $type $early [string range $name 5 end]]
  }
  unset_timing_derate
  array unset latency

  # Scaling
  # The plain time must lie within its table, which holds the writer's
  # delays over slew and load. An early ratio above 1 or a late one below
  # it means a path was paired with the wrong table.
  set ratios {0 {} 1 {}}
  foreach table $tables time $derated {
    lassign $table pin related type early name first last
    set plain [path_time $pin $related $type $early [string range $name 5 end]]
    set values {}
    for {set line $first} {$line <= $last} {incr line} {
      if {[regexp {"([^"]*)"} [lindex $lines $line] -> row]} {
        lappend values {*}[split $row ,]
      }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$plain < $low - 1.0 || $plain > $high + 1.0} {
      fail [format "%s %s of %s from %s: plain time %.2f ps outside its table, %.2f to %.2f ps" $type $name $pin $related $plain $low $high]
    }
    set ratio [expr {$plain > 0 ? $time / $plain : 0}]
    if {$ratio <= 0 || ($early && $ratio > 1.0) || (!$early && $ratio < 1.0)} {
      fail [format "%s %s of %s from %s: derated %.2f ps against plain %.2f ps" $type $name $pin $related $time $plain]
    }
    dict lappend ratios $early $ratio
    for {set line $first} {$line <= $last} {incr line} {
      set text [lindex $lines $line]
      if {[regexp {^([^"]*")([^"]*)(".*)$} $text -> head row tail]} {
        set scaled [lmap value [split $row ,] {format %.2f [expr {$value * $ratio}]}]
        lset lines $line "$head[join $scaled ,]$tail"
      }
    }
  }
  foreach early {0 1} side {late early} {
    set values [dict get $ratios $early]
    if {[llength $values] > 0} {
      puts [format "derates: %d %s delay tables scaled by %.4f to %.4f" [llength $values] $side \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# Minimum periods
# On the release 1.3 layout the writer gave mesh_clk the period itself as
# its minimum period at SS and SS_aged, and 790.3 ps at TT, where the timer
# finds 1,017.7 ps and 719.5 ps from register to register in the same
# session. The writer's figure came down when the owner table's row
# registers, which take the banks' read data, were taken out of the timing.
# Each clock pin's minimum period is set to the timer's figure.
if {$kind eq "model"} {
  set pin ""
  set period_type 0
  set replaced 0
  for {set line 0} {$line < [llength $lines]} {incr line} {
    set text [lindex $lines $line]
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $text -> name]} {
      set pin $name
      set period_type 0
    } elseif {[regexp {^\s*timing_type\s*:\s*minimum_period} $text]} {
      set period_type 1
    } elseif {[regexp {^\s*timing_type\s*:} $text]} {
      set period_type 0
    } elseif {$period_type && [dict exists $timer_period $pin] && [regexp {^(\s*values\(")([0-9.]+)("\).*)$} $text -> head value tail]} {
      set timer [dict get $timer_period $pin]
      if {abs($value - $timer) > 0.5} {
        puts [format "model: minimum period of %s, %.2f ps from the writer, %.2f ps from the timer" $pin $value $timer]
      }
      lset lines $line [format "%s%.5f%s" $head $timer $tail]
      incr replaced
    }
  }
  if {$replaced != 2 * [dict size $timer_period]} {
    fail "$replaced minimum period values set, [expr {2 * [dict size $timer_period]}] expected"
  }
}

# The writer's own stamp gives way to a title line.
while {[regexp {^\s*(#|/\*)} [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set handle [open $view w]
puts $handle $title
puts -nonewline $handle [join $lines "\n"]
close $handle
