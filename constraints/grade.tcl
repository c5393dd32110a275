# Long-life grade limits and derates

set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# Derates come from the grade set-up script (scripts/grade_liberty.tcl),
# which must have been run into build/grade.
set cfa_derates build/grade/derate_$cfa_corner.tcl
if {![file exists $cfa_derates]} {
    error "grade.tcl: $cfa_derates is missing; run scripts/grade_liberty.tcl first"
}
source $cfa_derates
