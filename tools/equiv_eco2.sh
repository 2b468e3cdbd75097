#!/bin/bash
# Equivalence of the ECO 2 netlist with the released netlist and the write-and-event term
set -euo pipefail

expected=()
while [ "${1:-}" = "--expect-difference" ]; do
    expected+=(--expect-difference "$2")
    shift 2
done
if [ $# -ne 3 ]; then
    echo "equiv_eco2: FAIL, usage: equiv_eco2.sh [--expect-difference REGEX]... RELEASED EDITED WORK"
    exit 1
fi
released=$1
edited=$2
work=$3
budget=${EQUIV_BUDGET_S:-600}
: "${TOP:?equiv_eco2: TOP is not set}" "${LIBS:?equiv_eco2: LIBS is not set}"

# Work in the resolved folder, since the checker refuses paths through links
mkdir -p "$work"
real=$(cd "$work" && pwd -P)
rm -rf "$real/in" "$real"/*.yaml "$real"/*.json "$real"/*.log "$real"/*.vcd
mkdir -p "$real/in"

# Build the reference and copy all three netlists without the scan outputs
echo "equiv_eco2: released $released"
echo "equiv_eco2: edited $edited"
python3 scripts/eco2_reference.py "$released" "$real/reference.v" --changed "$real/changed.txt"
python3 scripts/remove_port.py "$real/reference.v" "$real/in/reference.v" scan_out
python3 scripts/remove_port.py "$released" "$real/in/released.v" scan_out
python3 scripts/remove_port.py "$edited" "$real/in/edited.v" scan_out
rm "$real/reference.v"

# Write a job that pairs every register by name and compares its next state in every state, scan_en held at 0
library_list=$(printf "'%s', " $LIBS)
write_job() {
    cat > "$real/$1.yaml" <<EOF
input_paths: ['in/$2.v', 'in/edited.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${library_list%, }]
registers: paired
clock: ['clk', 'rp_clk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $budget
max_reported_differences: 64
threads: ${THREADS:-4}
report_json: $1.json
log_file: $1.log
trace_vcd: $1.vcd
EOF
}

# Run a job under a hard stop a little past its budget
prove() {
    local start=$(date +%s)
    status=0
    (cd "$real" && timeout $(( budget + 120 )) eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
    echo "equiv_eco2: $1 ended with exit $status after $(( $(date +%s) - start )) s"
    grep -h 'Verdict:' "$real/$1.out" || true
    if [ ! -s "$real/$1.json" ]; then
        echo "equiv_eco2: FAIL, $1 wrote no report (exit $status)"
        tail -5 "$real/$1.out"
        exit 1
    fi
}

# A wrong edit must differ from the reference at the named points
write_job reference reference
if [ ${#expected[@]} -gt 0 ]; then
    prove reference
    if python3 tools/eco2_report.py "$real/reference.json" "$real/in/reference.v" "$real/in/edited.v" \
        --exit $status "${expected[@]}"; then
        echo "equiv_eco2: PASS, the difference was found as expected"
        exit 0
    fi
    echo "equiv_eco2: FAIL, the wrong edit was not shown to differ as expected"
    exit 1
fi

# Prove the edited netlist equal to the reference at every point
result=0
prove reference
python3 tools/eco2_report.py "$real/reference.json" "$real/in/reference.v" "$real/in/edited.v" \
    --exit $status --equal || result=1

# Compare with the released netlist, where exactly the changed next states must differ
write_job released released
prove released
python3 tools/eco2_report.py "$real/released.json" "$real/in/released.v" "$real/in/edited.v" \
    --exit $status --differ "$real/changed.txt" || result=1

if [ $result -eq 0 ]; then
    echo "equiv_eco2: PASS, equal to the reference everywhere, and to the released netlist but at the changed next states"
else
    echo "equiv_eco2: FAIL, see $real"
fi
exit $result
