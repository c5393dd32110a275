#!/usr/bin/env tclsh
# Check of the grade's outputs against the kit: no limit loosened, every limit within the grade, derates as specified
#
# usage: tclsh scripts/grade_check.tcl ?GRADE_DIR? ?KIT_LIB_DIR?

set grade_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/grade"}]
set kit_dir [expr {$argc > 1 ? [lindex $argv 1] : "$env(FLOW_HOME)/platforms/asap7/lib/NLDM"}]
source [file join [file dirname [info script]] grade_common.tcl]

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# {cell/pin {limit_ps is_clock}} with each pin's own limit, or the default
proc pin_limits {path} {
    set text [read_text $path]
    set scale [time_scale_ps $text $path]
    set lines [split $text \n]
    lassign [pin_groups $lines] owners clock_groups limited_groups
    if {![regexp -line {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $text -> default]} {
        error "$path: no default_max_transition"
    }
    set limits [dict create]
    set cell ""
    set index 0
    foreach line $lines owner $owners {
        if {[string first ( $line] < 0 && [string first max_transition $line] < 0} {
            incr index
            continue
        }
        regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell
        if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind pin]} {
            dict set limits $cell/$pin [list [expr {$default * $scale}] [dict exists $clock_groups $index]]
            set key($index) $cell/$pin
        }
        if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value] && $owner >= 0} {
            dict set limits $key($owner) [list [expr {$value * $scale}] [dict exists $clock_groups $owner]]
        }
        incr index
    }
    return [list [expr {$default * $scale}] $limits]
}

# Liberty limits
set compared 0
foreach corner $::grade::corners {
    foreach source [kit_files $kit_dir $corner] {
        set graded [file join $grade_dir lib $corner [regsub {\.gz$} [file tail $source] ""]]
        if {![file exists $graded]} {
            fail "$graded: missing"
            continue
        }
        lassign [pin_limits $source] kit_default kit_pins
        lassign [pin_limits $graded] graded_default graded_pins
        if {$graded_default > $kit_default + 1e-9 || $graded_default > $::grade::data_limit_ps + 1e-9} {
            fail "$graded: default_max_transition $graded_default ps"
        }
        if {[dict size $kit_pins] != [dict size $graded_pins]} {
            fail "$graded: [dict size $graded_pins] pins against [dict size $kit_pins] in the kit"
        }
        dict for {pin entry} $kit_pins {
            lassign $entry kit_limit is_clock
            if {![dict exists $graded_pins $pin]} {
                fail "$graded: $pin missing"
                continue
            }
            set limit [lindex [dict get $graded_pins $pin] 0]
            set grade_limit [expr {$is_clock ? $::grade::clock_limit_ps : $::grade::data_limit_ps}]
            if {$limit > $kit_limit + 1e-9} {
                fail "$graded: $pin loosened from $kit_limit to $limit ps"
            }
            if {$limit > $grade_limit + 1e-9} {
                fail "$graded: $pin at $limit ps, above $grade_limit"
            }
            incr compared
        }
    }
}
puts "grade check: $compared pin limits compared"

# Derates, from the specified OCV, typical-only and aging figures
set ocv 0.05
set typical_only 0.10
set aging 0.06
foreach corner {SS SS_aged FF FF_aged TT} {
    set age [expr {[string match *_aged $corner] ? 1.0 + $aging : 1.0}]
    set expected [dict create \
        cell_early [expr {1.0 - $ocv}] cell_late [expr {(1.0 + $ocv) * $age}] \
        net_early [expr {1.0 - $ocv}] net_late [expr {1.0 + $ocv}]]
    foreach macro $::grade::macros {
        dict set expected $macro,early [expr {1.0 - $typical_only}]
        dict set expected $macro,late [expr {(1.0 + $typical_only) * $age}]
    }
    set path [file join $grade_dir derate_$corner.tcl]
    if {![file exists $path]} {
        fail "$path: missing"
        continue
    }
    set reader [interp create -safe]
    $reader eval {
        set found {}
        proc get_lib_cells {pattern} { return [list lib_cells [lindex [split $pattern /] end]] }
        proc set_timing_derate {args} {
            set side [expr {"-early" in $args ? "early" : "late"}]
            set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
            set target [lsearch -inline -index 0 $args lib_cells]
            if {$target ne ""} {
                lappend ::found [lindex $target 1],$side $value
            } elseif {"-cell_delay" in $args} {
                lappend ::found cell_$side $value
            } elseif {"-net_delay" in $args} {
                lappend ::found net_$side $value
            }
        }
    }
    $reader eval [read_text $path]
    set found [$reader eval {set found}]
    interp delete $reader
    dict for {item value} $expected {
        if {![dict exists $found $item]} {
            fail "$path: no derate $item"
        } elseif {abs([dict get $found $item] - $value) > 1e-6} {
            fail "$path: derate $item [dict get $found $item], expected [format %.4f $value]"
        }
    }
}

if {$failures} {
    puts "grade check: $failures failures"
    exit 1
}
puts "grade check: passed"
