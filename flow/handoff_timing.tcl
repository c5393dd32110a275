# Timing model or resolved constraints of the routed block, one corner a session
source [file join [file dirname [info script]] common.tcl]

set kind $::env(HANDOFF_KIND)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
if {$kind ni {model constraints}} {
  fail "unknown view kind $kind"
}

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

# The model writer leaves the derates out of the delay arcs, which the chip
# derates as it does any cell, and keeps them in the setup and hold checks.
# An aged model therefore differs from its fresh one only in its checks.
if {$kind eq "model"} {
  set view $stage_out/inveruno_cfa_$corner.lib
  write_timing_model -scene $corner -library_name inveruno_cfa_$corner $view.raw
  set title "/* inveruno_cfa timing model at $corner, written by flow/handoff_timing.tcl from the routed database */"
} else {
  set view $stage_out/inveruno_cfa_$mode.sdc
  write_sdc -digits 4 $view.raw
  set title "# inveruno_cfa constraints of mode $mode with the derates of $corner, written by flow/handoff_timing.tcl from the routed database"
}

# The writer's own stamp gives way to a title line.
set handle [open $view.raw]
set text [read $handle]
close $handle
file delete $view.raw
set lines [split $text "\n"]
while {[regexp {^\s*(#|/\*)} [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set handle [open $view w]
puts $handle $title
puts -nonewline $handle [join $lines "\n"]
close $handle
