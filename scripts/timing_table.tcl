# Fresh and aged timing per corner from a sign-off report
#
# usage: tclsh scripts/timing_table.tcl REPORT.json ?OUTPUT.rst?
package require json

set report_file [lindex $argv 0]
set output_file [lindex $argv 1]
if {$report_file eq "" || ![file exists $report_file]} {
    puts "TIMING TABLE FAIL: no report $report_file"
    exit 1
}
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]

set modes {func shift}
set corners {SS SS_aged FF FF_aged TT}
set missing {}

# Table rows
proc figure_ps {figures name} {
    upvar missing missing
    if {![dict exists $figures $name]} {
        lappend missing $name
        return "n/a"
    }
    return [format "%.1f" [expr {1000.0 * [dict get $figures $name]}]]
}

set header [list corner]
foreach mode $modes {
    lappend header "$mode setup" "$mode hold"
}
set rows {}
foreach corner $corners {
    set row [list $corner]
    foreach mode $modes {
        lappend row [figure_ps $figures setup_slack_${mode}_${corner}_ns]
        lappend row [figure_ps $figures hold_slack_${mode}_${corner}_ns]
    }
    lappend rows $row
}

# reStructuredText simple table, slack in ps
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
proc table_line {cells widths} {
    set parts {}
    foreach cell $cells width $widths {
        lappend parts [format "%-*s" $width $cell]
    }
    return [string trimright [join $parts "  "]]
}
set rule {}
foreach width $widths {
    lappend rule [string repeat "=" $width]
}
set lines [list [join $rule "  "] [table_line $header $widths] [join $rule "  "]]
foreach row $rows {
    lappend lines [table_line $row $widths]
}
lappend lines [join $rule "  "]
set table [join $lines "\n"]
puts "Worst slack in ps, verdict [dict get $report verdict]"
puts $table

if {$output_file ne ""} {
    set channel [open $output_file w]
    puts $channel $table
    close $channel
}

if {[llength $missing] > 0} {
    puts "TIMING TABLE FAIL: [llength $missing] figures missing, first [lindex $missing 0]"
    exit 1
}
puts "TIMING TABLE PASS"
