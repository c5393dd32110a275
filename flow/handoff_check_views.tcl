# Abstract and timing models read back
source [file join [file dirname [info script]] settings.tcl]

set views $::env(HANDOFF_DIR)
set design inveruno_cfa
set corners {SS SS_aged FF FF_aged TT}
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "ok: $message"
}

foreach file [concat [list $views/$design.lef] [lmap corner $corners {string cat $views/${design}_$corner.lib}]] {
  if {![file exists $file]} {
    miss "no view at $file"
  }
}
if {$misses > 0} {
  exit 1
}

# Abstract
read_lef $tech_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  miss "$design.lef has no macro $design"
  exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set tech [ord::get_db_tech]
set low [[$tech findLayer $signal_layer_min] getRoutingLevel]
set high [[$tech findLayer $signal_layer_max] getRoutingLevel]
if {[$master getType] ne "BLOCK"} {
  miss "$design is of class [$master getType], not BLOCK"
}
pass [format "abstract %.2f x %.2f um, class %s" [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] [$master getType]]

set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne [lsort $supply_layers]} {
      miss "supply pin $name on [join $layers {, }], not on [join $supply_layers { and }]"
    } else {
      pass "supply pin $name on [join $layers { and }]"
    }
    continue
  }
  lappend lef_pins $name
  foreach layer $layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $low || $level > $high} {
      miss "pin $name on $layer"
    }
  }
  if {[llength $layers] == 0} {
    miss "pin $name has no shape"
  }
}
pass "[llength $lef_pins] signal pins in the abstract"

set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
set signal_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $low && $level <= $high} {
    lappend signal_layers [$layer getName]
  }
}
if {$blocked ne [lsort $signal_layers]} {
  miss "obstructions on [join $blocked {, }], not only on [join $signal_layers {, }]"
} else {
  pass "obstructions on [join $blocked {, }]"
}

# Timing models
# Each model must hold the abstract's pins and arcs from both clocks. The
# writer leaves the derates out of the delay arcs, which the chip derates
# as it does every cell, and puts them into the checks. So an aged model
# has the delays of its fresh corner and larger setup and hold checks.
set lef_pins [lsort $lef_pins]
set first_value {timing_type : KIND;\s*(?:sdf_cond : [^;]*;\s*)?\w+\(\w+\) \{\s*values\("(-?[0-9.]+)}
set means [dict create]
foreach corner $corners {
  set file $views/${design}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    miss "$file could not be read: $message"
    continue
  }
  set cell [get_lib_cells -quiet inveruno_cfa_$corner/$design]
  if {[llength $cell] == 0} {
    miss "$file has no cell $design in library inveruno_cfa_$corner"
    continue
  }
  # Buses are listed beside their bits.
  set lib_pins {}
  foreach pin [get_lib_pins -quiet inveruno_cfa_$corner/$design/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    miss "$corner model and abstract differ in pins: [llength $only_lef] only in the abstract, [llength $only_lib] only in the model"
  }

  # Arcs read from the file itself, with the first entry of each table
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach clock {mesh_clk reg_clk} {
    if {[regexp -all "related_pin\\s*:\\s*\"$clock\"" $text] == 0} {
      miss "$corner model has no arc from $clock"
    }
  }
  set counts {}
  foreach kind {rising_edge setup_rising hold_rising} {
    set values {}
    foreach {match value} [regexp -all -inline [string map [list KIND $kind] $first_value] $text] {
      lappend values $value
    }
    if {[llength $values] == 0} {
      miss "$corner model has no $kind arc"
      continue
    }
    dict set means $corner $kind [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend counts "[llength $values] $kind"
  }
  pass "$corner model: [llength $lib_pins] pins, [join $counts {, }]"
}
foreach fresh {SS FF} {
  set aged ${fresh}_aged
  if {![dict exists $means $fresh hold_rising] || ![dict exists $means $aged hold_rising]} {
    miss "no arcs to compare between $fresh and $aged"
    continue
  }
  set line "$aged against $fresh, mean of the first table entries:"
  foreach kind {rising_edge setup_rising hold_rising} {
    append line [format " %s %.1f to %.1f ps," $kind [dict get $means $fresh $kind] [dict get $means $aged $kind]]
  }
  set line [string trimright $line ,]
  set delay_step [expr {[dict get $means $aged rising_edge] - [dict get $means $fresh rising_edge]}]
  set setup_step [expr {[dict get $means $aged setup_rising] - [dict get $means $fresh setup_rising]}]
  set hold_step [expr {[dict get $means $aged hold_rising] - [dict get $means $fresh hold_rising]}]
  if {abs($delay_step) > 0.01 || $setup_step <= 0 || $hold_step <= 0} {
    miss "$line, where equal delays and larger checks are expected"
  } else {
    pass $line
  }
}

if {$misses > 0} {
  puts "handoff views: $misses misses"
  exit 1
}
puts "handoff views: pass"
