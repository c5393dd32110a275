# Fresh and aged timing per corner from a sign-off report
#
# usage: tclsh scripts/timing_table.tcl REPORT.json ?OUTPUT.rst?
package require json

set report_file [lindex $argv 0]
set output_file [lindex $argv 1]
if {$output_file ne ""} {
    file delete $output_file
}
if {$report_file eq "" || ![file exists $report_file]} {
    puts "TIMING TABLE FAIL: no report $report_file"
    exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]
set timing_dir [file join [file dirname $report_file] timing]

set modes {func shift}
set corners {SS SS_aged FF FF_aged TT}
set misses {}

proc miss {message} {
    lappend ::misses $message
    puts "MISS: $message"
}

# Worst slack figures, in ps
proc figure_ps {name} {
    if {![dict exists $::figures $name]} {
        miss "no figure $name in the report"
        return "n/a"
    }
    return [format "%.1f" [expr {1000.0 * [dict get $::figures $name]}]]
}

set header [list corner]
foreach mode $modes {
    lappend header "$mode setup" "$mode hold"
}
set rows {}
foreach corner $corners {
    set row [list $corner]
    foreach mode $modes {
        lappend row [figure_ps setup_slack_${mode}_${corner}_ns]
        lappend row [figure_ps hold_slack_${mode}_${corner}_ns]
    }
    lappend rows $row
}

# Worst paths
# Each path of a sign-off timing report names its start and end points and
# ends in a slack line, in ns. The worst path is the one of least slack over
# all path groups, and its slack must match the report's figure to within
# the last digit that the timing report prints.
proc worst_path {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set blocks [lrange [path_blocks $text] 1 end]
    if {[llength $blocks] == 0} {
        error "no path"
    }
    set worst {}
    set number 0
    foreach block $blocks {
        incr number
        if {![regexp {^\s*(\S+)} $block -> start]
                || ![regexp -line {^Endpoint:\s*(\S+)} $block -> end]
                || ![regexp -line {^\s*(-?[0-9]+\.([0-9]+))\s+slack \((MET|VIOLATED)\)} $block -> slack decimals]} {
            error "path $number has no start point, end point or slack line"
        }
        if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {0.5 * 10.0 ** -[string length $decimals]}] $start $end]
        }
    }
    return $worst
}

proc path_blocks {text} {
    set parts {}
    set start 0
    foreach match [regexp -all -indices -inline -line {^Startpoint:} $text] {
        lassign $match first last
        lappend parts [string range $text $start [expr {$first - 1}]]
        set start [expr {$last + 1}]
    }
    lappend parts [string range $text $start end]
    return $parts
}

set path_header {mode corner check "slack (ps)" startpoint endpoint}
set path_rows {}
foreach mode $modes {
    foreach corner $corners {
        foreach check {setup hold} {
            set file [file join $timing_dir $mode $corner $check.rpt]
            set name ${check}_slack_${mode}_${corner}_ns
            if {![file exists $file]} {
                miss "$mode $corner $check: no report $file"
                lappend path_rows [list $mode $corner $check n/a n/a n/a]
                continue
            }
            if {[catch {worst_path $file} worst]} {
                miss "$mode $corner $check: $file not read, $worst"
                lappend path_rows [list $mode $corner $check n/a n/a n/a]
                continue
            }
            lassign $worst slack tolerance start end
            if {[dict exists $figures $name] && abs($slack - [dict get $figures $name]) > $tolerance + 1e-9} {
                miss [format "%s %s %s: worst slack %.1f ps in %s, the report gives %.1f ps" $mode $corner $check \
                    [expr {1000.0 * $slack}] $file [expr {1000.0 * [dict get $figures $name]}]]
            }
            lappend path_rows [list $mode $corner $check [format "%.1f" [expr {1000.0 * $slack}]] $start $end]
        }
    }
}

# reStructuredText simple tables
proc table {header rows} {
    set widths [lrepeat [llength $header] 0]
    foreach row [concat [list $header] $rows] {
        set index 0
        foreach cell $row {
            if {[string length $cell] > [lindex $widths $index]} {
                lset widths $index [string length $cell]
            }
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat "=" $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {[llength $row] == 0} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

# Configuration and clock periods, where the report gives them
set title "Worst slack in ps per corner and mode"
if {[dict exists $report name]} {
    append title " of [dict get $report name]"
}
set periods {}
foreach name [lsort [dict keys $figures period_*_ns]] {
    if {[regexp {^period_(.+)_ns$} $name -> clock]} {
        lappend periods [format "%s %.1f ps" $clock [expr {1000.0 * [dict get $figures $name]}]]
    }
}
if {[llength $periods] > 0} {
    append title " at [join $periods {, }]"
}
set text "$title, sign-off verdict [dict get $report verdict].\n\n"
append text [table $header $rows]
append text "\n\nWorst setup and hold path of each mode and corner.\n\n"
append text [table $path_header $path_rows]
puts $text

if {[llength $misses] > 0} {
    puts "TIMING TABLE FAIL: [llength $misses] misses"
    exit 1
}
if {$output_file ne ""} {
    set channel [open $output_file w]
    puts $channel $text
    close $channel
}
puts "TIMING TABLE PASS"
