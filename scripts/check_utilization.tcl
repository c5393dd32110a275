# Routed utilization against the floorplan target, with die area and aspect
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(CHECK_DESIGN)
set target [expr {[info exists ::env(CHECK_UTILIZATION_TARGET)] ? $::env(CHECK_UTILIZATION_TARGET) : 100.0 * $target_utilization}]
set tolerance 1.0
set signoff_report [expr {[info exists ::env(CHECK_SIGNOFF_REPORT)] ? $::env(CHECK_SIGNOFF_REPORT) : ""}]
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

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  miss "no core area in $design_file"
  exit 1
}
puts [format "die  %8.2f x %7.2f um, %9.1f um2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "core %8.2f x %7.2f um, %9.1f um2, aspect %.3f" $core_width $core_height \
  $core_area [expr {$core_width / $core_height}]]

# Areas by kind
# Utilization counts standard cells with taps, and macros, over the core.
# Fill only takes up what is left, so it stays out.
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE_SPACER { set kind fill }
    CORE_WELLTAP { set kind taps }
    default { set kind [expr {[$master isBlock] ? "macros" : "cells"}] }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
foreach kind {cells taps macros fill} {
  puts [format "%-7s %9.1f um2, %5.1f%% of the core" $kind [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%% (cells, taps and macros over the core), target %.1f%% within %.1f point" \
  $utilization $target $tolerance]

# The sign-off report's figure, where one is given. It may come from an
# earlier layout, so a difference is printed and not judged.
if {$signoff_report ne ""} {
  if {![file exists $signoff_report]} {
    puts "note: no sign-off report at $signoff_report"
  } else {
    set handle [open $signoff_report]
    set text [read $handle]
    close $handle
    if {[regexp {"utilisation_pct":\s*([-0-9.eE+]+)} $text -> reported]} {
      puts [format "sign-off report: utilization %.2f%%, %+.2f point against this design" \
        $reported [expr {$reported - $utilization}]]
    } else {
      puts "note: no utilization figure in $signoff_report"
    }
  }
}

if {abs($utilization - $target) > $tolerance} {
  miss [format "utilization %.2f%% is more than %.1f point from the target of %.1f%%" $utilization $tolerance $target]
}
puts "check_utilization: $misses misses"
exit [expr {$misses > 0}]
