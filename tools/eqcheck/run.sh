#!/bin/sh
# Equivalence of a netlist with the RTL
#
# usage (from the project root):
#   sh tools/eqcheck/run.sh ?NETLIST? ?HINTS_DIR? ?WORK_DIR? ?scan?
# With "scan", test_mode is held low as well and scan_out is taken off both
# designs, because the chains drive it in the layout and the RTL ties it low.
set -eu

netlist=${1:-build/synth/inveruno_cfa.v}
hints_dir=${2:-build/synth/hints}
work_dir=${3:-build/synth/eqcheck}
scan=${4:-}
grade_dir=${GRADE_DIR:-build/grade}/lib/SS
script_dir=$(cd "$(dirname "$0")" && pwd -P)

for input in "$netlist" "$hints_dir" "$grade_dir"; do
    if [ ! -e "$input" ]; then
        echo "eqcheck: $input is missing"
        exit 5
    fi
done

# Work folder
# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved folder with the inputs one level down.
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
root=$(pwd -P)
rm -rf "$work_dir/inputs" "$work_dir/job.yaml" "$work_dir/report.json" "$work_dir/eqcheck.log"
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
remove_flags=""
constants="{scan_en: 0}"
if [ "$scan" = scan ]; then
    remove_flags="--remove-port scan_out"
    constants="{scan_en: 0, test_mode: 0}"
fi
sources="rtl/cfa_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/cfa_pkg.sv$')"
"${GATESYN:-gatesyn}" ref --top inveruno_cfa $lib_flags $remove_flags --findings "$work_dir/inputs/ref.findings" \
    -o "$work_dir/inputs/ref.v" $sources

# Netlist and hints of the synthesis run behind it
if [ "$scan" = scan ]; then
    tclsh "$script_dir/remove_port.tcl" "$netlist" "$work_dir/inputs/inveruno_cfa.v" scan_out
else
    cp "$netlist" "$work_dir/inputs/inveruno_cfa.v"
fi
cp -r "$hints_dir" "$work_dir/inputs/hints"

# Job
sed -e "s|LIBERTY_FILES|[$lib_list]|" -e "s|CONSTANTS|$constants|" \
    "$script_dir/job.yaml" > "$work_dir/job.yaml"
cd "$work_dir"
exec "${EQCHECK:-eqcheck}" --config job.yaml
