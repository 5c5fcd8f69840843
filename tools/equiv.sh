#!/usr/bin/env bash
# =============================================================================
# equiv.sh : eqcheck proof of a layout netlist against the RTL
# =============================================================================
#
# Usage: [TOP=module] tools/equiv.sh WORK_DIR RTL_LIST NETLIST STAGES_DIR STAT_COUNT=N[,..] LIBERTY..

set -euo pipefail

work=$1
rtl_list=$2
netlist=$3
stages=$4
parameters=$5
shift 5
libraries=("$@")
top=${TOP:-scd_top}

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so the work folder is resolved and the inputs go one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in"

for file in "$netlist" "$rtl_list" "${libraries[@]}"; do
    if [ ! -f "$file" ]; then
        echo "equiv: missing input $file" >&2
        exit 1
    fi
done
if [ ! -d "$stages" ]; then
    echo "equiv: missing synthesis stages $stages" >&2
    exit 1
fi
cp -r "$stages" "$work/in/stages"

# Reference from the RTL, with the scan outputs taken off
lib_args=()
for lib in "${libraries[@]}"; do
    lib_args+=(--lib "$lib")
done
parameter_args=()
for parameter in ${parameters//,/ }; do
    parameter_args+=(-G "$parameter")
done
mapfile -t sources < "$rtl_list"
gatesyn ref --top "$top" "${lib_args[@]}" "${parameter_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# The netlist's copy loses the scan outputs too; the chains are compared in
# functional mode, with scan_en held low
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r"^\s*output\s*\[8:0\]\s*scan_out\s*;\n", "", text, flags=re.M)
text = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=[^;]*;\n", "", text, flags=re.M)
loose = sorted(set(re.findall(r"scan_out\[(\d+)\]", text)))
text = re.sub(r"scan_out\[(\d+)\]", r"scan_out_loose_\1", text)
if loose:
    declarations = "".join(" wire scan_out_loose_%s;\n" % bit for bit in loose)
    text = re.sub(r"(^\s*input\s[^;]*\bclk\s*;\n)", r"\1" + declarations, text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
if grep -qw scan_out "$work/in/net.v"; then
    echo "equiv: scan_out is still in the netlist copy" >&2
    exit 1
fi

# Two clocks: the control rule is off, so glitches and crossings go unchecked here
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    first=1
    for lib in "${libraries[@]}"; do
        [ $first -eq 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "report_json: 'out/report.json'"
    echo "log_file: 'out/eqcheck.log'"
    echo "budget_wall_s: 900"
    echo "threads: 4"
} > "$work/job.yaml"

mkdir -p "$work/out"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "equiv: eqcheck exit $status"
exit $status
