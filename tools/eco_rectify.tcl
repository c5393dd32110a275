# Synthesis of an ECO rectification module, with the release's libraries
#
# usage (from the project root): gatesyn tools/eco_rectify.tcl SOURCE TOP OUTPUT

lassign $argv source top output
set_thread_count 1

# Graded SS libraries, in the order of the release's synthesis script
set grade_dir build/grade/lib/SS
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob -directory $grade_dir asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib]
    }
}
read_liberty {*}$libraries

# The placed design's repair rules: no small drives, no scan flops or gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICG*}

read_rtl -top $top $source
synthesize
write_netlist $output
