# inveruno_cfa constraints (ps, fF), read by synthesis, layout and sign-off

# Mode and corner
# Every reader names the mode in the environment. The flow takes func at
# SS_aged.
if {![info exists ::env(SIGNOFF_MODE)]} {
    error "inveruno_cfa.sdc: no mode given (SIGNOFF_MODE)"
}
set cfa_mode $::env(SIGNOFF_MODE)
set cfa_corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : "SS_aged"}]
set cfa_constraints [file dirname [file normalize [info script]]]
if {$cfa_mode ni {func shift}} {
    error "inveruno_cfa.sdc: unknown mode $cfa_mode"
}

# Speed grade
# Each sign-off configuration names its grade in its mode variables, and the
# hand-off views name theirs. Synthesis and layout take the 1.0 GHz grade,
# the harder one, so that one database serves both.
set cfa_grade [expr {[info exists ::env(CFA_GRADE)] ? $::env(CFA_GRADE) : "1ghz"}]
switch -- $cfa_grade {
    900mhz {
        set grade_period 1111
        set mesh_input_budget 445
        set mesh_output_budget 500
    }
    1ghz {
        set grade_period 1000
        set mesh_input_budget 401
        set mesh_output_budget 450
    }
    default {
        error "inveruno_cfa.sdc: unknown speed grade $cfa_grade"
    }
}

# Clocks and case analysis of the mode
source [file join $cfa_constraints $cfa_mode.tcl]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Transition limits and corner derates
source [file join $cfa_constraints grade.tcl]

# Port budgets and reset pins
source [file join $cfa_constraints ports.tcl]

# Crossings between the clocks
source [file join $cfa_constraints crossings.tcl]
