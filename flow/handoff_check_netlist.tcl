# Netlist linked against the kit and the macros, with the parasitics and one mode's constraints read onto it
set views $::env(HANDOFF_DIR)
set design inveruno_cfa
set view_name $::env(HANDOFF_NAME)
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "ok: $message"
}

foreach file [list $views/$design.v $views/$design.spef $views/${view_name}_SS.lib] {
  if {![file exists $file]} {
    miss "no view at $file"
  }
}
set libraries [lsort [glob -nocomplain -directory $::env(HANDOFF_LIBS) *.lib]]
if {[llength $libraries] == 0} {
  miss "no Liberty in $::env(HANDOFF_LIBS)"
}
if {$misses > 0} {
  exit 1
}

# Cells first, macros last: the first file read sets the time unit.
foreach file [concat [lsearch -all -inline -not $libraries */fakeram*] [lsearch -all -inline $libraries */fakeram*]] {
  read_liberty $file
}
read_verilog $views/$design.v
if {[catch {link_design $design} message]} {
  miss "netlist does not link: $message"
  exit 1
}

# Every instance must find its cell in the libraries.
set instances 0
set unlinked {}
foreach inst [get_cells *] {
  incr instances
  if {[[$inst cell] liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  miss "[llength $unlinked] of $instances instances have no Liberty cell, first: [lindex $unlinked 0]"
} else {
  pass "$instances instances linked to the kit and the macros"
}

# Ports against the timing model
read_liberty $views/${view_name}_SS.lib
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set model_pins {}
foreach pin [get_lib_pins ${view_name}_SS/$design/*] {
  if {![$pin is_bus]} {
    lappend model_pins [get_name $pin]
  }
}
set model_pins [lsort $model_pins]
if {$ports ne $model_pins} {
  miss "netlist has [llength $ports] ports and the SS model [llength $model_pins] pins, with different names"
} else {
  pass "[llength $ports] ports, the same as the timing model's pins"
}

# Parasitics
# A driver without annotation passes only when its net has no load, as the
# unused outputs of adder cells and macros do: the extraction writes no net
# that has no wire.
read_spef $views/$design.spef
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unloaded 0
set loaded {}
set partial -1
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {$line eq "" || [string match Found* $line]} {
    continue
  } else {
    set pin [get_pins -quiet $line]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $line]
    }
    if {[llength $pin] == 0} {
      miss "unannotated driver $line not found in the netlist"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] > 0} {
      set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]]
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      lappend loaded $line
    }
  }
}
if {$partial != 0} {
  miss "$partial partially unannotated drivers"
}
if {[llength $loaded] > 0} {
  miss "[llength $loaded] drivers with loads have no parasitics, first: [lindex $loaded 0]"
} else {
  pass "every net with a load annotated ($unloaded drivers without a load have none)"
}

# Constraints of the mode, standing alone on the netlist
set mode $::env(HANDOFF_MODE)
set sdc $views/${view_name}_$mode.sdc
if {![file exists $sdc]} {
  miss "no view at $sdc"
} elseif {[catch {with_output_to_variable messages [list read_sdc $sdc]} message] || [llength [all_clocks]] == 0} {
  miss "$sdc could not be read: $message"
} else {
  set warnings [regexp -all -line {^(Warning|Error)} $messages]
  with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -unclocked -loops -generated_clocks}
  set issues [llength [regexp -all -inline -line {^\S.*$} $unconstrained]]
  if {$warnings > 0 || $issues > 0} {
    miss "$mode constraints read with $warnings warnings and $issues lines from check_setup"
    puts $messages
    puts $unconstrained
  } else {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    pass [format "%s constraints stand alone, worst slack with the SS libraries %.1f ps setup, %.1f ps hold" $mode $setup $hold]
  }

  # The grade's period, from its name (900mhz, 1ghz), must be the
  # functional clock's and the bound on reset assertion in every mode.
  set grade $::env(HANDOFF_GRADE)
  if {![regexp {^([0-9.]+)(mhz|ghz)$} $grade -> number unit]} {
    miss "speed grade $grade names no frequency"
  } else {
    set expected [expr {($unit eq "ghz" ? 1e3 : 1e6) / $number}]
    set periods {}
    if {$mode eq "func"} {
      set clock [get_clocks -quiet mesh_clk]
      if {[llength $clock] != 1} {
        miss "$sdc has no clock mesh_clk"
      } else {
        lappend periods "mesh_clk period" [get_property $clock period]
      }
    }
    set handle [open $sdc]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set bounds [regexp -all -inline -line {^set_max_delay .*\{mesh_rst_n\}.*\s(-?[0-9.]+)\s*$} $text]
    if {[llength $bounds] != 2} {
      miss "$sdc has [expr {[llength $bounds] / 2}] bounds on mesh_rst_n, 1 expected"
    } else {
      lappend periods "reset bound" [lindex $bounds 1]
    }
    foreach {label value} $periods {
      if {abs($value - $expected) > 0.5} {
        miss [format "%s: %s %.1f ps, the %s grade's period is %.1f ps" $sdc $label $value $grade $expected]
      } else {
        pass [format "%s %s %.1f ps, the %s grade's period" $mode $label $value $grade]
      }
    }
  }
}

if {$misses > 0} {
  puts "handoff netlist with $view_name $mode: $misses misses"
  exit 1
}
puts "handoff netlist with $view_name $mode: pass"
