#!/bin/sh
# Equivalence of the synthesized netlist with the RTL
#
# usage (from the project root): sh tools/eqcheck/run.sh ?SYNTH_DIR? ?WORK_DIR?
set -eu

synth_dir=${1:-build/synth}
work_dir=${2:-build/synth/eqcheck}
grade_dir=build/grade/lib/SS

# Work folder
# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with the inputs one level down.
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
root=$(pwd -P)
rm -rf "$work_dir/inputs" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir -p "$work_dir/inputs"

# Libraries, as synthesis read them
libraries=""
for flavour in RVT LVT SLVT; do
    for family in SEQ INVBUF SIMPLE AO OA; do
        libraries="$libraries $(ls "$root/$grade_dir"/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib)"
    done
done
for macro in fakeram_256x64 fakeram7_64x256 fakeram7_64x21; do
    libraries="$libraries $root/$grade_dir/$macro.lib"
done
lib_flags=""
lib_list=""
for library in $libraries; do
    lib_flags="$lib_flags --lib $library"
    lib_list="$lib_list${lib_list:+, }'$library'"
done

# Reference from the RTL
sources="rtl/cfa_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/cfa_pkg.sv$')"
gatesyn ref --top inveruno_cfa $lib_flags --findings "$work_dir/inputs/ref.findings" \
    -o "$work_dir/inputs/ref.v" $sources

# Netlist and hints of the same synthesis run
cp "$synth_dir/inveruno_cfa.v" "$work_dir/inputs/inveruno_cfa.v"
cp -r "$synth_dir/hints" "$work_dir/inputs/hints"

# Job
sed "s|LIBERTY_FILES|[$lib_list]|" "$root/tools/eqcheck/job.yaml" > "$work_dir/job.yaml"
cd "$work_dir"
exec eqcheck --config job.yaml
