#!/bin/bash
# usage: equiv.sh FOLDER TOP NETLIST SYNTH_NETLIST "RTL" "MACRO_LIBS" "SCAN_OUTPUTS"
set -euo pipefail
folder=$1 top=$2 netlist=$3 synth=$4 rtl=$5 macro_libs=$6 scan_outputs=$7

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work"/synthesis "$work"/layout

libs=()
for lib in $SYNTH_LIBS $macro_libs; do libs+=(--lib "$(realpath "$lib")"); done
liberty=$(for lib in $SYNTH_LIBS $macro_libs; do printf "'%s', " "$(realpath "$lib")"; done)
removes=()
for port in $scan_outputs; do removes+=(--remove-port "$port"); done
boxes=()
for module in ${EQUIV_BLACKBOXES:-}; do boxes+=(--blackbox "$module"); done
sources=()
for file in $rtl; do sources+=("$(realpath "$file")"); done
clocks=(${EQUIV_CLOCKS:-clk})
clock_list=$(printf "'%s', " "${clocks[@]}")
clock_list=${clock_list%, }
# with several clocks the control rule can't be kept, so glitches and crossings go unchecked there
several=()
if [ ${#clocks[@]} -gt 1 ]; then several=("control_rule: off"); fi

# a copy of a netlist whose scan outputs are wires
strip_ports() {
    python3 - "$1" "$2" $scan_outputs <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text = re.sub(r'(\(|,)\s*' + port + r'\s*(?=[,)])', lambda m: m.group(1) if m.group(1) == '(' else '', text, count=1)
    text = re.sub(r'\boutput(\s*\[[^]]*\])?\s+' + port + r'\s*;', lambda m: 'wire' + (m.group(1) or '') + ' ' + port + ';', text, count=1)
text = re.sub(r'\(\s*,', '(', text)
open(target, 'w').write(text)
PYTHON
}

job() {
    local dir=$1 golden=$2 candidate=$3 constants=${constants:-}
    shift 3
    cat > "$dir/job.yaml" <<YAML
input_paths:
  - ['in/$golden', 'in/boxes']
  - ['in/$candidate', 'in/boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
clock: [$clock_list]
constants: {scan_en: 0${constants:-}}
ignored_cells: ['TAPCELL_*']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET:-1800}
report_json: 'report.json'
log_file: 'equiv.log'
YAML
    printf '%s\n' "$@" >> "$dir/job.yaml"
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) && status=0 || status=$?
    echo "$(basename "$dir"): exit $status"
    tail -1 "$dir/run.log"
    return $status
}

# the RTL against the synthesized netlist
mkdir -p "$work/synthesis/in"
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" "${removes[@]}" --findings "$work/synthesis/in/ref.found" \
    -o "$work/synthesis/in/ref.v" "${sources[@]}" > "$work/synthesis/ref.log" 2>&1
cp "$work/synthesis/in/ref.v.boxes" "$work/synthesis/in/boxes"
strip_ports "$synth" "$work/synthesis/in/net.v"
cp -r "$(dirname "$synth")/hints" "$work/synthesis/in/hints"
# an x of the RTL (a read past an end) lets any value pass only where the findings show one
golden_x=free
grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/synthesis/in/ref.found" && golden_x=dont_care
job "$work/synthesis" ref.v net.v "mode: replace" "golden_x: $golden_x" "coarse_cells: true" \
    "reset: {${EQUIV_RESET:-rst_n: 0}}" "reset_cycles: ${EQUIV_RESET_CYCLES:-3}" "hints: ['in/hints']" "${several[@]}"

# the synthesized netlist against the layout's: scan swap, stitch and repair keep every register's name.
# the stitched chain gives each flop a reader on SI that the synthesized netlist lacks, which the
# pulse guard takes for a hazard although scan_en holds every SE low, so the guard is off here
# and stays on for the RTL job. The scan swap also puts the test enable of each clock gate that
# synthesis added on test_mode, where synthesis tied it low, so the two netlists are compared
# in functional mode, with test_mode at 0; the scan flush runs the layout's netlist in test mode.
mkdir -p "$work/layout/in"
cp "$work/synthesis/in/boxes" "$work/layout/in/boxes"
cp "$work/synthesis/in/net.v" "$work/layout/in/synth.v"
strip_ports "$netlist" "$work/layout/in/layout.v"
constants=", test_mode: 0" job "$work/layout" synth.v layout.v "registers: paired" "control_rule: off"
echo "golden_x: $golden_x"
