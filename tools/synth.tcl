# Synthesis of inveruno_cfa at SS_aged, functional mode
#
# usage (from the project root): gatesyn tools/synth.tcl ?OUTPUT_DIR? ?EXTRA_SOURCES...?

set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/synth"}]
set extra_sources [lrange $argv 1 end]
file mkdir $out_dir
set_thread_count 4

# Graded SS libraries
# RVT comes first as the flavour of the flops and clock cells. Macros come
# last, because the first library sets the time unit.
set grade_dir build/grade/lib/SS
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob -directory $grade_dir asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib]
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x21} {
    lappend libraries $grade_dir/$macro.lib
}
read_liberty {*}$libraries

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, latches and the
# other clock gates are left to the scan and clock steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*
              ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# RTL
set sources [concat rtl/cfa_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/cfa_pkg.sv]] $extra_sources]
read_rtl -top inveruno_cfa {*}$sources

# Resets, registers and clock gates
set_reset_inputs {mesh_rst_n mesh_cold_rst_n reg_rst_n}
# Registers keep their names and polarity so that the sign-off RTL check
# can pair them; constant and equal ones are kept as well.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# A gate on fewer than three bits saves neither area nor clock power.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 3

# Constraints, functional mode at the aged slow corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS_aged
read_sdc -read_dir /opt/signoff -read_dir build/grade constraints/inveruno_cfa.sdc

# Build
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/inveruno_cfa.v

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_worst_slack -max > $out_dir/worst_slack.txt
report_worst_slack -min >> $out_dir/worst_slack.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt

# SLVT share, at most 25% of cells
set slvt_cells 0
set all_cells [get_cells *]
foreach cell $all_cells {
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt_cells
    }
}
set slvt_share [expr {100.0 * $slvt_cells / [llength $all_cells]}]
set report [open $out_dir/vt_share.txt w]
puts $report [format "SLVT cells %d of %d, %.1f%%" $slvt_cells [llength $all_cells] $slvt_share]
close $report
if {$slvt_share > 25.0} {
    error [format "SLVT share %.1f%% is above 25%%" $slvt_share]
}
