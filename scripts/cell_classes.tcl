# Routed cells by class, with their count and area
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(CHECK_DESIGN)
set report_file $::env(CHECK_REPORT)
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

if {![file exists $design_file]} {
  miss "no design at $design_file"
  exit 1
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
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# Masters of the synthesized netlist
# Repair changes the master of a cell in place and leaves no mark on it, so a
# resized cell is found only against the netlist that the layout was built
# from. Without a netlist, resized cells stay with the synthesized logic.
set netlist_masters [dict create]
# After a functional ECO the released and the patched netlist are both
# given, and a cell takes its master from the first that has it.
foreach file $netlist_file {
  if {![file exists $file]} {
    miss "no netlist at $file"
    exit 1
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> master name] && ![dict exists $netlist_masters $name]} {
      dict set netlist_masters $name $master
    }
  }
  close $handle
}
if {$netlist_file ne ""} {
  if {[dict size $netlist_masters] == 0} {
    miss "no cells read from $netlist_file"
    exit 1
  }
}

# Classes
# Physical cells are told apart by their type, and buffers on clock nets
# belong to the tree whatever their name. Other inserted cells are told apart
# by the name prefixes that the flow's repair commands give them, and the
# rest came from the netlist. Each instance takes the first rule it meets.
set classes {
  logic     "synthesized logic"  "from the netlist, neither scan flop nor resized (clock gates included)"
  resized   "resized logic"      "from the netlist, master changed by repair"
  scan      "scan flops"         "sequential cell with a scan input (SI)"
  eco       "ECO logic"          "cells that the functional ECO brought in, named eco_cell_*"
  scanbuf   "scan-only buffers"  "inserted buffer or inverter that feeds only scan inputs, scan enables or scan_out"
  tie       "tie cells"          "tie-high or tie-low, one per load after repair"
  clock     "clock tree"         "buffer or inverter driven from a clock net, or a copy of a clock gate"
  hold      "hold buffers"       "inserted by repair, named hold*, not scan-only"
  port      "port buffers"       "inserted at the ports, named input* or output*"
  repair    "repair buffers"     "any other inserted buffer or inverter (rebuffer*, load_slew*, split*)"
  remap     "rebuilt logic"      "gates with which setup repair rebuilt logic, named remap*"
  tap       "taps"               "well taps and end caps"
  fill      "fill"               "filler cells"
  macro     "macros"             "SRAM blocks"
}
set counts [dict create]
set areas [dict create]
foreach {key label rule} $classes {
  dict set counts $key 0
  dict set areas $key 0.0
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Scan-only nets: every load is a scan input or scan enable, scan_out, or
# a buffer whose own output net is scan-only
set scan_nets [dict create]
proc scan_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::scan_nets $net]} {
    return [dict get $::scan_nets $net]
  }
  dict set ::scan_nets $net 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
    incr loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SI SE} && [[$inst getMaster] isSequential]} {
      continue
    }
    if {![regexp $::buffer_master_pattern [[$inst getMaster] getName]] || ![scan_only [output_net $inst]]} {
      return 0
    }
  }
  dict set ::scan_nets $net [expr {$loads > 0}]
  return [expr {$loads > 0}]
}

set unclassified {}
set unlisted {}
set replaced_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set master_name [$master getName]
  set source [$inst getSourceType]
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set buffer [regexp $buffer_master_pattern $master_name]

  if {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class tie
  } elseif {$type ne "CORE"} {
    set class ""
  } elseif {$buffer && [on_clock_net $inst]} {
    set class clock
  } elseif {[string match clock_gate_copy* $name]} {
    set class clock
  } elseif {$source eq "TIMING"} {
    if {!$buffer} {
      set class [expr {[string match remap* $name] ? "remap" : ""}]
    } elseif {[scan_only [output_net $inst]]} {
      set class scanbuf
    } elseif {[string match hold* $name]} {
      set class hold
    } elseif {[string match input* $name] || [string match output* $name]} {
      set class port
    } else {
      set class repair
    }
  } elseif {$source ni {NONE NETLIST}} {
    set class ""
  } elseif {[string match eco_cell_* $name]} {
    set class eco
  } elseif {$netlist_file ne "" && ![dict exists $netlist_masters $plain_name]} {
    lappend unlisted $name
    continue
  } elseif {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
    set class scan
    if {$netlist_file ne ""} {
      set plain [$db findMaster [dict get $netlist_masters $plain_name]]
      set replaced_area [expr {$replaced_area + [$plain getWidth] * [$plain getHeight] / $dbu / $dbu}]
    }
  } elseif {$netlist_file ne "" && [dict get $netlist_masters $plain_name] ne $master_name} {
    set class resized
  } else {
    set class logic
  }

  if {$class eq ""} {
    lappend unclassified "$name ($master_name, $type, source $source)"
    continue
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# Table
set total_count 0
set total_area 0.0
set rows {}
foreach {key label rule} $classes {
  set count [dict get $counts $key]
  set area [dict get $areas $key]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
  lappend rows [list $label $count [format %.1f $area] [format %.1f [expr {100.0 * $area / $core_area}]] $rule]
}
set lines [list [format "%-20s %8s %10s %6s  %s" class cells "area um2" core% rule]]
foreach row $rows {
  lassign $row label count area share rule
  lappend lines [format "%-20s %8d %10s %6s  %s" $label $count $area $share $rule]
}
lappend lines [format "%-20s %8d %10.1f %6.1f" total $total_count $total_area [expr {100.0 * $total_area / $core_area}]]
if {$netlist_file eq ""} {
  lappend lines "note: no netlist given, so resized cells are counted as synthesized logic"
} else {
  lappend lines [format "note: scan adds %.1f um2, %.1f in the flops over the plain ones they replace and %.1f in scan-only buffers" \
    [expr {[dict get $areas scan] - $replaced_area + [dict get $areas scanbuf]}] \
    [expr {[dict get $areas scan] - $replaced_area}] [dict get $areas scanbuf]]
}
puts [join $lines "\n"]

# Text and list-table
file mkdir [file dirname $report_file]
set handle [open [file rootname $report_file].txt w]
puts $handle [join $lines "\n"]
close $handle
set handle [open $report_file w]
puts $handle ".. Generated by scripts/cell_classes.tcl from [file tail $design_file]."
puts $handle ""
puts $handle ".. list-table:: Routed cells by class"
puts $handle "   :header-rows: 1"
puts $handle "   :widths: 18 10 12 8 52"
puts $handle ""
puts $handle "   * - Class"
puts $handle "     - Cells"
puts $handle "     - Area (um2)"
puts $handle "     - Core (%)"
puts $handle "     - Told apart by"
foreach row $rows {
  lassign $row label count area share rule
  puts $handle "   * - $label"
  puts $handle "     - $count"
  puts $handle "     - $area"
  puts $handle "     - $share"
  puts $handle "     - [string map {* \\*} $rule]"
}
puts $handle "   * - total"
puts $handle "     - $total_count"
puts $handle "     - [format %.1f $total_area]"
puts $handle "     - [format %.1f [expr {100.0 * $total_area / $core_area}]]"
puts $handle "     -"
close $handle
puts "tables written to $report_file and [file rootname $report_file].txt"

# Every instance in exactly one class
if {[llength $unlisted] > 0} {
  miss "[llength $unlisted] instances from synthesis are not in $netlist_file, first [lindex $unlisted 0]"
}
foreach item [lrange $unclassified 0 9] {
  miss "$item fits no class"
}
if {[llength $unclassified] > 10} {
  miss "[expr {[llength $unclassified] - 10}] more instances fit no class"
}
if {$total_count + [llength $unclassified] + [llength $unlisted] != [llength [$block getInsts]]} {
  miss "classes hold $total_count of [llength [$block getInsts]] instances"
}
puts "cell_classes: $total_count instances in [expr {[llength $classes] / 3}] classes, $misses misses"
exit [expr {$misses > 0}]
