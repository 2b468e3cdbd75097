#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
work=$2
stages=${STAGES:-build/flow/synth_stages}
budget=${EQUIV_BUDGET_S:-1800}

# Work in the resolved folder, since the checker refuses paths through links
mkdir -p "$work"
real=$(cd "$work" && pwd -P)
rm -rf "$real/in" "$real/report.json" "$real/eqcheck.log"
mkdir -p "$real/in"

library_words=()
for library in $LIBS; do
    library_words+=(--lib "$library")
done

# Take the design description's defines
define_words=()
for define in ${DEFINES:-}; do
    define_words+=(-D "$define")
done

# Write the reference without the scan outputs
echo "equiv: writing the reference of $TOP"
gatesyn ref --top "$TOP" "${library_words[@]}" "${define_words[@]}" --remove-port scan_out \
    --findings "$real/in/ref_findings.txt" -o "$real/in/ref.v" $RTL

# Copy the netlist without the scan outputs
echo "equiv: copying $netlist"
python3 scripts/remove_port.py "$netlist" "$real/in/net.v" scan_out

# Copy the synthesis stages as hints
if [ -d "$stages" ]; then
    cp -r "$stages" "$real/in/stages"
    hints="hints: ['in/stages']"
else
    echo "equiv: no synthesis stages in $stages, running without hints"
    hints=""
fi

# Write the job
# Two clocks need control_rule off, so glitches and crossings are left to sign-off.
library_list=$(printf "'%s', " $LIBS)
cat > "$real/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'rp_clk']
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: $budget
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
EOF

# Prove
echo "equiv: proving in $real"
status=0
(cd "$real" && eqcheck --config job.yaml) || status=$?
case $status in
    0) echo "equiv: PASS, equivalent" ;;
    1) echo "equiv: FAIL, not equivalent" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, the checker could not run the job (exit $status)" ;;
esac
exit $status
