# Abstract and timing models read back
source [file join [file dirname [info script]] settings.tcl]

set views $::env(HANDOFF_DIR)
set design inveruno_cfa
set view_name $::env(HANDOFF_NAME)
set corners {SS SS_aged FF FF_aged TT}
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "ok: $message"
}

foreach file [concat [list $views/$design.lef] [lmap corner $corners {string cat $views/${view_name}_$corner.lib}]] {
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

# Arcs read from the model text, each table with all its entries. The key
# of an arc is its pin, related pin, type and whether it holds early times,
# which the writer puts into the groups with an sdf_cond.
proc model_arcs {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set arcs [dict create]
  set templates [dict create]
  set stack {}
  foreach line $lines {
    set bare [regsub -all {"[^"]*"} $line {""}]
    set opens [regexp -all {\{} $bare]
    set closes [regexp -all {\}} $bare]
    if {$opens > 1} {
      error "two groups open on one line: $line"
    }
    if {$opens == 1} {
      set group ""
      set name ""
      regexp {^\s*(\w+)\s*\(([^)]*)\)} $line -> group name
      lappend stack [list $group [string trim $name "\" "]]
      if {$group eq "timing"} {
        set pin [lindex [lsearch -inline -index 0 [lreverse $stack] pin] 1]
        set arc [dict create pin $pin related "" type combinational early 0 tables {}]
      } elseif {$group eq "lu_table_template"} {
        set template [lindex $stack end 1]
        dict set templates $template ""
      }
      set values {}
    } elseif {[lindex $stack end 0] eq "timing"} {
      if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> source]} {
        dict set arc related $source
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        dict set arc type $type
      } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        dict set arc early 1
      }
    } elseif {[lindex $stack end 0] eq "lu_table_template" && [regexp {^\s*index_\d} $line]} {
      dict append templates $template [string trim $line]
    } elseif {[regexp {"([-0-9.eE+,]+)"} $line -> row]} {
      lappend values {*}[split $row ,]
    }
    for {set step 0} {$step < $closes} {incr step} {
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      if {$group in {cell_rise cell_fall rise_constraint fall_constraint} && [lindex $stack end 0] eq "timing"} {
        if {[llength $values] == 0} {
          error "$group table without values in a timing group of [dict get $arc pin]"
        }
        set index [expr {[dict exists $templates $name] ? [dict get $templates $name] : $name}]
        dict set arc tables $group [list $index $values]
      } elseif {$group eq "timing"} {
        if {[dict get $arc type] eq "min_clock_tree_path"} {
          dict set arc early 1
        }
        set key [list [dict get $arc pin] [dict get $arc related] [dict get $arc type] [dict get $arc early]]
        if {[dict exists $arcs $key]} {
          error "two timing groups of one kind: $key"
        }
        dict set arcs $key [dict get $arc tables]
      }
    }
  }
  if {[llength $stack] > 0} {
    error "unbalanced braces"
  }
  return $arcs
}

# Timing models
# Each model must hold the abstract's pins and arcs from both clocks.
set lef_pins [lsort $lef_pins]
foreach corner $corners {
  set file $views/${view_name}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    miss "$file could not be read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${view_name}_$corner/$design]
  if {[llength $cell] == 0} {
    miss "$file has no cell $design in library ${view_name}_$corner"
    continue
  }
  # Buses are listed beside their bits.
  set lib_pins {}
  foreach pin [get_lib_pins -quiet ${view_name}_$corner/$design/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lib_pins [lsort $lib_pins]
  if {$lib_pins ne $lef_pins} {
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    miss "${view_name}_$corner model and abstract differ in pins: [llength $only_lef] only in the abstract, [llength $only_lib] only in the model"
  }

  if {[catch {model_arcs $file} result]} {
    miss "${view_name}_$corner model could not be parsed: $result"
    continue
  }
  set arcs($corner) $result
  set kinds [dict create]
  set sources [dict create]
  foreach key [dict keys $result] {
    dict incr kinds [lindex $key 2]
    dict set sources [lindex $key 1] 1
  }
  foreach clock {mesh_clk reg_clk} {
    if {![dict exists $sources $clock]} {
      miss "${view_name}_$corner model has no arc from $clock"
    }
  }
  set counts {}
  foreach kind {rising_edge setup_rising hold_rising} {
    if {![dict exists $kinds $kind]} {
      miss "${view_name}_$corner model has no $kind arc"
    }
    lappend counts "[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $kind"
  }
  pass "${view_name}_$corner model: [llength $lib_pins] pins, [join $counts {, }]"
}

# Aged against fresh
# Aging slows the late cell delays only. So every table of a late delay arc
# and of a check must be slower in the aged model, entry by entry, and an
# early delay arc must be no faster.
proc arc_class {type early} {
  if {[regexp {^(setup|hold|recovery|removal|skew|nochange|non_seq)_|^min_pulse_width$|^minimum_period$} $type]} {
    return check
  }
  if {$type ni {rising_edge falling_edge combinational combinational_rise combinational_fall min_clock_tree_path max_clock_tree_path}} {
    return other
  }
  return [expr {$early ? "early" : "late"}]
}
proc mean {values} {
  if {[llength $values] == 0} {
    return 0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach fresh {SS FF} {
  set aged ${fresh}_aged
  if {![info exists arcs($fresh)] || ![info exists arcs($aged)]} {
    miss "no arcs to compare between $fresh and $aged"
    continue
  }
  set counts [dict create late 0 early 0 check 0]
  set failed [dict create late {} early {} check {}]
  set firsts [dict create]
  dict for {key aged_tables} $arcs($aged) {
    lassign $key pin related type early
    set class [arc_class $type $early]
    if {$class eq "other"} {
      continue
    }
    if {![dict exists $arcs($fresh) $key]} {
      miss "$aged model has a $type arc of $pin from $related that $fresh lacks"
      continue
    }
    set fresh_tables [dict get $arcs($fresh) $key]
    dict incr counts $class
    set slower 1
    dict for {table aged_table} $aged_tables {
      lassign $aged_table aged_index aged_values
      if {![dict exists $fresh_tables $table]} {
        miss "$aged model has a $table table of the $type arc of $pin that $fresh lacks"
        continue
      }
      lassign [dict get $fresh_tables $table] fresh_index fresh_values
      if {$aged_index ne $fresh_index || [llength $aged_values] != [llength $fresh_values]} {
        miss "$table of the $type arc of $pin has other indices in $aged than in $fresh"
        continue
      }
      foreach aged_value $aged_values fresh_value $fresh_values {
        if {$aged_value < $fresh_value || ($class ne "early" && $aged_value == $fresh_value)} {
          if {$slower} {
            set source [expr {$related eq "" ? "" : " from $related"}]
            dict lappend failed $class [format "%s%s, %s %s %.2f against %.2f ps" $pin $source $type $table $aged_value $fresh_value]
          }
          set slower 0
          break
        }
      }
      if {$table in {cell_rise rise_constraint}} {
        dict lappend firsts "$class $type" [lindex $fresh_values 0] [lindex $aged_values 0]
      }
    }
  }
  dict for {key fresh_tables} $arcs($fresh) {
    if {[arc_class [lindex $key 2] [lindex $key 3]] ne "other" && ![dict exists $arcs($aged) $key]} {
      miss "$fresh model has a [lindex $key 2] arc of [lindex $key 0] that $aged lacks"
    }
  }

  foreach {class rule kinds} {
    late "slower" {rising_edge "clock to output"}
    early "no faster" {rising_edge "clock to output"}
    check "larger" {setup_rising setup hold_rising hold}
  } {
    set means {}
    foreach {kind label} $kinds {
      if {[dict exists $firsts "$class $kind"]} {
        set pairs [dict get $firsts "$class $kind"]
        lappend means [format "%s %.1f to %.1f ps" $label [mean [lmap {a b} $pairs {set a}]] [mean [lmap {a b} $pairs {set b}]]]
      }
    }
    set means "mean first entry [join $means {, }]"
    set found [dict get $failed $class]
    if {[llength $found] > 0} {
      miss "${view_name}_$aged: [llength $found] of [dict get $counts $class] $class arcs not $rule than in $fresh ($means), first [join [lrange $found 0 2] {; }]"
    } elseif {[dict get $counts $class] == 0} {
      miss "${view_name}_$aged: no $class arc to compare with $fresh"
    } else {
      pass "${view_name}_$aged: [dict get $counts $class] $class arcs, every one $rule than in $fresh ($means)"
    }
  }
}

if {$misses > 0} {
  puts "handoff views of $view_name: $misses misses"
  exit 1
}
puts "handoff views of $view_name: pass"
