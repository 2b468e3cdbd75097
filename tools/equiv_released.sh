#!/bin/bash
# Equivalence of the ECO netlist with the released netlist, CTRL[4] held at 0
set -euo pipefail

expect_difference=""
if [ "${1:-}" = "--expect-difference" ]; then
    expect_difference=$2
    shift 2
fi
if [ $# -ne 3 ]; then
    echo "equiv_released: FAIL, usage: equiv_released.sh [--expect-difference REGEX] GOLDEN CANDIDATE WORK"
    exit 1
fi
golden=$1
candidate=$2
work=$3
budget=${EQUIV_BUDGET_S:-1800}

# Set the share of the budget that the search for a relation takes, where the default is too short
if [ -n "${EQUIV_SEARCH_S:-}" ]; then
    export EQCHECK_SEARCH_S=$EQUIV_SEARCH_S
fi
: "${TOP:?equiv_released: TOP is not set}" "${LIBS:?equiv_released: LIBS is not set}"

# Work in the resolved folder, since the checker refuses paths through links
mkdir -p "$work"
real=$(cd "$work" && pwd -P)
rm -rf "$real/in" "$real/report.json" "$real/eqcheck.log" "$real/difference.vcd"
mkdir -p "$real/in"

# Copy both netlists without the scan outputs
echo "equiv_released: golden $golden"
python3 scripts/remove_port.py "$golden" "$real/in/golden.v" scan_out
echo "equiv_released: candidate $candidate"
python3 scripts/remove_port.py "$candidate" "$real/in/candidate.v" scan_out

# Write the job
# CTRL[4] loads only from the write-data flop of rp_wdata[4], which has no reset, so holding that input at 0 holds
# the field at 0 once rp_clk has ticked in the reset. The reset therefore runs in rounds of both clocks
# (settle_on: each_clock), because with two clocks reset_cycles alone ticks neither.
library_list=$(printf "'%s', " $LIBS)
cat > "$real/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${library_list%, }]
mode: reset
reset: {rst_n: 0, rp_rst_n: 0}
reset_cycles: 4
settle_on: each_clock
clock: ['clk', 'rp_clk']
control_rule: off
constants: {scan_en: 0, 'rp_wdata[4]': 0}
budget_wall_s: $budget
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# Prove
echo "equiv_released: proving in $real"
start=$(date +%s)
status=0
(cd "$real" && eqcheck --config job.yaml) || status=$?
echo "equiv_released: the checker ended with exit $status after $(( $(date +%s) - start )) s"

# Judge an expected difference
if [ -n "$expect_difference" ]; then
    if [ $status -ne 1 ]; then
        echo "equiv_released: FAIL, expected a difference but the checker ended with exit $status"
        exit 1
    fi
    if ! grep -E 'points that differ|Found difference' "$real/eqcheck.log" | grep -Eq "$expect_difference"; then
        echo "equiv_released: FAIL, a difference was found, but at no point matching $expect_difference"
        grep -E 'points that differ|Found difference' "$real/eqcheck.log" || true
        exit 1
    fi
    echo "equiv_released: PASS, the difference was found as expected"
    grep -E 'points that differ' "$real/eqcheck.log" | head -1 || true
    exit 0
fi

case $status in
    0) echo "equiv_released: PASS, equivalent with CTRL[4] held at 0" ;;
    1) echo "equiv_released: FAIL, not equivalent; waves in $real/difference.vcd" ;;
    2) echo "equiv_released: FAIL, no answer within the budget" ;;
    *) echo "equiv_released: FAIL, the checker could not run the job (exit $status)" ;;
esac
exit $status
