#!/usr/bin/env tclsh
# Long-life grade: graded Liberty copies and per-corner derates from the installed ASAP7 kit
#
# usage: tclsh scripts/grade_liberty.tcl ?OUTPUT_DIR? ?KIT_LIB_DIR?

set output_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/grade"}]
set kit_dir [expr {$argc > 1 ? [lindex $argv 1] : "$env(FLOW_HOME)/platforms/asap7/lib/NLDM"}]
source [file join [file dirname [info script]] grade_common.tcl]

proc write_text {path text} {
    set channel [open $path wb]
    puts -nonewline $channel $text
    close $channel
}

proc tighter {value limit} {
    if {$value <= $limit} {
        return $value
    }
    return [format %g $limit]
}

# Tightens every max_transition of one library. A pin with 'clock : true'
# gets the clock limit, and one without its own max_transition gets a line
# of its own, because the tightened default would allow it the data limit.
proc grade_text {text path} {
    set scale [time_scale_ps $text $path]
    set data_limit [expr {$::grade::data_limit_ps / $scale}]
    set clock_limit [expr {$::grade::clock_limit_ps / $scale}]
    set lines [split $text \n]
    lassign [pin_groups $lines] owners clock_groups limited_groups

    set graded {}
    set changed 0
    set index 0
    foreach line $lines owner $owners {
        if {[string first max_transition $line] >= 0} {
            if {[regexp {^(\s*default_max_transition\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
                set line "$head[tighter $value $data_limit]$tail"
                incr changed
            } elseif {[regexp {^(\s*max_transition\s*:\s*)([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
                set limit [expr {[dict exists $clock_groups $owner] ? $clock_limit : $data_limit}]
                set line "$head[tighter $value $limit]$tail"
                incr changed
            }
        }
        lappend graded $line
        if {[dict exists $clock_groups $index] && ![dict exists $limited_groups $index]} {
            regexp {^(\s*)} $line -> indent
            lappend graded "$indent    max_transition : [format %g $clock_limit] ;"
            incr changed
        }
        incr index
    }
    if {!$changed} {
        error "$path: no max_transition found"
    }
    return [join $graded \n]
}

# Graded libraries
foreach corner $::grade::corners {
    set corner_dir [file join $output_dir lib $corner]
    file mkdir $corner_dir
    foreach source [kit_files $kit_dir $corner] {
        set name [regsub {\.gz$} [file tail $source] ""]
        set banner "/* Graded copy of [file tail $source], written by scripts/grade_liberty.tcl */"
        write_text [file join $corner_dir $name] "$banner\n[grade_text [read_text $source] $source]"
    }
    puts "grade: $corner_dir"
}

# Derates by corner
foreach corner [dict keys $::grade::derates] {
    set path [file join $output_dir derate_$corner.tcl]
    set lines [list "# Timing derates of corner $corner, written by scripts/grade_liberty.tcl"]
    lassign [dict get $::grade::derates $corner] cell_early cell_late net_early net_late macro_early macro_late
    lappend lines "set_timing_derate -early -cell_delay $cell_early"
    lappend lines "set_timing_derate -late -cell_delay $cell_late"
    lappend lines "set_timing_derate -early -net_delay $net_early"
    lappend lines "set_timing_derate -late -net_delay $net_late"
    foreach macro $::grade::macros {
        lappend lines "set_timing_derate -early -cell_delay $macro_early \[get_lib_cells */$macro\]"
        lappend lines "set_timing_derate -late -cell_delay $macro_late \[get_lib_cells */$macro\]"
    }
    write_text $path "[join $lines \n]\n"
    puts "grade: $path"
}
