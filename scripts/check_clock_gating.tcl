# Share of flops behind a clock gate, and the reason for every ungated group
source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(CHECK_DESIGN)
set list_file [expr {[info exists ::env(CHECK_UNGATED_LIST)] ? $::env(CHECK_UNGATED_LIST)
                     : [file join [file dirname [info script]] ungated_registers.txt]}]
set clock_gate_pattern {^ICG}
set misses 0

proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}

foreach file [list $design_file $list_file] {
  if {![file exists $file]} {
    miss "no file at $file"
    exit 1
  }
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

# Listed groups
set patterns {}
set handle [open $list_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(.+)$} $line -> pattern reason]} {
    miss "line $line_number of [file tail $list_file] has no reason"
    continue
  }
  lappend patterns [list $pattern $reason]
}
close $handle

# Clock source of a flop
# The clock is followed up through buffers and inverters to the clock gate
# or the port that drives it.
proc clock_source {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return [list none ""]
  }
  set net [$clock_pin getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp $::clock_gate_pattern $master_name]} {
      return [list gate [$driver getName]]
    }
    if {![regexp $::buffer_master_pattern $master_name]} {
      return [list other "[$driver getName] ($master_name)"]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list none [$driver getName]]
    }
    set net [$input getNet]
  }
}

# Flops by clock source
# A group is the register name without bit indices and without the
# synthesis suffix that follows the '$'.
set flops 0
set gated 0
set gates [dict create]
set ungated [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [regexp $clock_gate_pattern [$master getName]]} {
    continue
  }
  incr flops
  lassign [clock_source $inst] kind where
  switch $kind {
    gate {
      incr gated
      dict set gates $where 1
    }
    port {
      set group [regsub -all {\\?\[[^\]]*\\?\]} [lindex [split [$inst getName] "\$"] 0] {}]
      dict lappend ungated $group [$inst getName]
    }
    default {
      miss "[$inst getName] is clocked from $kind $where, neither a clock gate nor a port"
    }
  }
}
if {$flops == 0} {
  miss "no flops in $design_file"
  exit 1
}

# Ungated groups against the list
set used [dict create]
set rows {}
foreach group [lsort [dict keys $ungated]] {
  set count [llength [dict get $ungated $group]]
  set reason ""
  foreach item $patterns {
    lassign $item pattern text
    if {[string match $pattern $group]} {
      set reason $text
      dict incr used $pattern
      break
    }
  }
  if {$reason eq ""} {
    miss "$group ($count flops) is ungated and in no listed group"
    continue
  }
  lappend rows [list $group $count $reason]
}
foreach item $patterns {
  set pattern [lindex $item 0]
  if {![dict exists $used $pattern]} {
    miss "listed group $pattern matches no ungated register"
  }
}

puts [format "%-44s %6s  %s" "ungated group" flops reason]
foreach row $rows {
  puts [format "%-44s %6d  %s" {*}$row]
}
set share [expr {100.0 * $gated / $flops}]
puts [format "clock gating: %d of %d flops (%.1f%%) behind %d clock gates, %d flops in %d ungated groups" \
  $gated $flops $share [dict size $gates] [expr {$flops - $gated}] [dict size $ungated]]
puts "check_clock_gating: $misses misses"
exit [expr {$misses > 0}]
