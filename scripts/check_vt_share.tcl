# Share of SLVT cells in the placed or routed design
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(CHECK_DESIGN)
set limit [expr {[info exists ::env(CHECK_SLVT_LIMIT)] ? $::env(CHECK_SLVT_LIMIT) : 25.0}]

if {![file exists $design_file]} {
  puts "MISS: no design at $design_file"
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

# Count by flavour
# Fill, tap and decap cells carry no logic, so they are counted apart and
# kept out of the share.
set counts [dict create SLVT 0 LVT 0 RVT 0 physical 0 macro 0 other 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    set flavour physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    set flavour [dict get {SL SLVT L LVT R RVT} $suffix]
  } elseif {[[$inst getMaster] isBlock]} {
    set flavour macro
  } else {
    set flavour other
  }
  dict incr counts $flavour
}

set cells [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
if {$cells == 0} {
  puts "MISS: no standard cells in $design_file"
  exit 1
}

# Table
puts [format "%-10s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
  set count [dict get $counts $flavour]
  puts [format "%-10s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-10s %8d" "logic" $cells]
foreach flavour {physical macro other} {
  puts [format "%-10s %8d" $flavour [dict get $counts $flavour]]
}

# Limit
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {[dict get $counts other] > 0} {
  puts "MISS: [dict get $counts other] cells of no known flavour"
  exit 1
}
if {$share > $limit} {
  puts [format "MISS: SLVT share %.2f%% is above the limit of %.2f%%" $share $limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.2f%% of %d cells, limit %.2f%%" $share $cells $limit]
