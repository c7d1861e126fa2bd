#!/bin/bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail
level=$1
netlist=$2
folder=$3
rtl=$4
boxes=$5
clocks=$6

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$folder/in"
work=$(realpath "$folder")
inputs=$work/in
root=$(pwd)

# Reference of the RTL without the scan outputs, which the chains drive
echo "equiv: reference of $level"
box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done
lib_options=()
for lib in $LIBS_SLOW $MACRO_LIBS; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_options[@]}" "${box_options[@]}" --remove-port scan_out \
    -o "$inputs/reference.v" $rtl

# Copy of the netlist with the scan outputs turned into inner wires
perl -0777 -pe '
    s{(module\s+\Q'"$level"'\E\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3);
        $ports =~ s/\s*,\s*scan_out\b//; $ports =~ s/\bscan_out\s*,\s*//; "$head$ports$tail"}se;
    s{^(\s*)output\s+(\[\d+:0\]\s*)?scan_out\s*;}{$1wire $2scan_out;}m;
' "$netlist" > "$inputs/netlist.v"

# Job: registers paired by name, scan and test held off, the synthesis stages as hints
libs=$(for lib in $LIBS_SLOW $MACRO_LIBS; do printf "'%s', " "$lib"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
rm -rf "$inputs/stages"
cp -r "$root/build/$level/synth/stages" "$inputs/stages"
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${libs%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clock_list%, }]"
    echo "constants: {scan_en: 0, test_mode: 0}"
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-8}"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

echo "equiv: checking $level"
cd "$work"
eqcheck --config job.yaml
