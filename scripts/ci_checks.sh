#!/bin/bash
# Continuous integration checks
set -uo pipefail

THREADS=${THREADS:-4}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
CONFIG=signoff/ibaneta_lq.toml
CONFIG_96=signoff/ibaneta_lq_96.toml
CONFIG_ECO=signoff/ibaneta_lq_eco1.toml
CONFIG_96_ECO=signoff/ibaneta_lq_96_eco1.toml
CONFIG_96_1000=signoff/ibaneta_lq_96_1000.toml
passed=0
failed=0
failures=()

run_check() {
    local name=$1
    shift
    echo "ci: running $name"
    local start=$SECONDS
    if "$@"; then
        echo "ci: $name passed ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED ($((SECONDS - start)) s)"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Run sign-off and judge its last line
# SIGNOFF OPEN and PARTIAL pass, FAIL and ERROR fail, and so does a run that prints no verdict.
signoff_run() {
    local log=$1
    shift
    mkdir -p "$(dirname "$log")"
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
    echo "ci: verdict '$verdict', exit $status"
    [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# Reject an SLVT-heavy netlist
slvt_case_fails() {
    if python3 scripts/vt_share.py tests/cases/slvt_heavy.v; then
        echo "ci: vt_share.py accepted a netlist with 75% SLVT"
        return 1
    fi
    return 0
}

# Reject an idle run that draws half the workload's cell power
idle_case_fails() {
    if python3 scripts/idle_ratio.py --reports tests/cases/idle_ratio_bad/workload.json tests/cases/idle_ratio_bad/idle.json; then
        echo "ci: idle_ratio.py accepted an idle ratio of 50%"
        return 1
    fi
    return 0
}

# Reject an abstract that misses the die, the interface's edges and layers, the supplies and the obstructions
views_case_fails() {
    python3 scripts/check_views.py --lef tests/cases/views_bad/ibaneta_lq.lef --def tests/cases/views_bad/die.def \
        --expect-fail size,ports,edge,layer,supply,obstruction
}

mkdir -p build/ci

# Sources, testbench and lock
# Start this run first and read its verdict at the end, since it needs nothing from the flow.
echo "ci: starting sign-off lock, design, bench, coverage and mutants in the background"
signoff_run build/ci/function.log $CONFIG --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j "$SIGNOFF_JOBS" \
    > build/ci/function.out 2>&1 &
function_job=$!
echo "ci: starting sign-off lock, design and bench of the 96-entry derivative in the background"
signoff_run build/ci/function96.log $CONFIG_96 --only lock,design,bench --out build/signoff/ci_function96 -j 4 \
    > build/ci/function96.out 2>&1 &
function96_job=$!

# The ECO levels' lock, design and bench, on the patched copy of the tree
run_check "patched copy for ECO 1" make ECO=1 eco-source
echo "ci: starting sign-off lock, design and bench of both ECO levels in the background"
signoff_run build/ci/function_eco.log $CONFIG_ECO --only lock,design,bench --out build/signoff/ci_function_eco -j 4 \
    > build/ci/function_eco.out 2>&1 &
function_eco_job=$!
signoff_run build/ci/function96_eco.log $CONFIG_96_ECO --only lock,design,bench --out build/signoff/ci_function96_eco \
    -j 4 > build/ci/function96_eco.out 2>&1 &
function96_eco_job=$!
# At seed 1 the check of a re-read for a load that no snoop could have marked sees this design first, so the
# case runs at seed 2, where the E1 bound does.
run_check "ECO 1 bench fails the E1 bound in random traffic on a replay that is not exempt" \
  python3 build/eco1/src/tb/run_bench.py --run random --seed 2 --patch tests/cases/eco1_replay_not_exempt.patch --expect-fail \
  --expect-error 'E1: rrq tag .* whose re-read always fails' --quick-build --build-dir build/ci/eco1_replay_not_exempt \
  --jobs "$THREADS"

# The 1,000 MHz grade's lock, design and bench, whose runs take its clock period
echo "ci: starting sign-off lock, design and bench of the 1,000 MHz grade in the background"
signoff_run build/ci/function96_1000.log $CONFIG_96_1000 --only lock,design,bench --out build/signoff/ci_function96_1000 \
    -j 4 > build/ci/function96_1000.out 2>&1 &
function96_1000_job=$!

# Flow through global placement
run_check "synthesis" make synth THREADS="$THREADS"
run_check "cell count" make counts
run_check "SLVT share script rejects a bad netlist" slvt_case_fails
run_check "idle ratio script rejects a bad pair of reports" idle_case_fails
run_check "views check rejects a bad abstract" views_case_fails
run_check "clock gate checks fail on broken gate enables" make gate-check-cases THREADS="$THREADS"
run_check "reference model unit tests" python3 -m unittest discover -s model -p 'test_*.py'
run_check "four-state reset run" python3 tb/run_bench.py --run reset --four-state --build-dir build/ci/four_state
run_check "four-state main bench, 64 entries" make bench-four-state
run_check "four-state main bench, 96 entries" make SIZE=96 bench-four-state
run_check "four-state main bench, 1,000 MHz grade" make SIZE=96 GRADE=1000 bench-four-state
run_check "four-state gating run fails on a single bank read a re-read" make bench-four-state-bad
run_check "flush run fails when rt ready ignores the flush of its own edge" make ready-flush-bad
run_check "flush run fails when a stale re-read answer confirms a replay" make reread-stale-bad
run_check "four-state reset run fails without the clear valid reset" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_cl_valid.patch --expect-fail \
  --expect-part ready --build-dir build/ci/four_state_bad
run_check "four-state reset run fails without the credit count reset" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_cr_count.patch --expect-fail \
  --expect-part count --build-dir build/ci/four_state_bad
run_check "four-state reset run fails without the rp_ack reset" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_rp_ack.patch --expect-fail \
  --expect-part rp_ack --build-dir build/ci/four_state_bad
run_check "four-state reset run fails on a re-read request over unloaded fields" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_rrq_valid.patch --expect-fail \
  --expect-part field --build-dir build/ci/four_state_bad
run_check "ordering run fails on a byte mask lost to a later writeback" \
  python3 tb/run_bench.py --run ordering --four-state --patch tests/cases/mask_lost_on_port.patch --expect-fail \
  --expect-error 'mask sweep: no clear' --build-dir build/ci/four_state_bad
run_check "ordering run fails on a split bit lost to a later writeback" \
  python3 tb/run_bench.py --run ordering --four-state --patch tests/cases/split_lost_on_port.patch --expect-fail \
  --expect-error 'split loss sweep: no clear' --build-dir build/ci/four_state_bad
run_check "reset run at seed 21" python3 tb/run_bench.py --run reset --seed 21 --four-state --build-dir build/ci/reset21
run_check "reset run at seed 21 at 96 entries" \
  python3 tb/run_bench.py --design design_96.json --run reset --seed 21 --four-state --build-dir build/ci/reset21_96
run_check "reset run fails when al ready rises an edge late" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_al_ready_late.patch --expect-fail \
  --expect-error 'R7: al[01] ready 0 3 edges after rst_n release' --build-dir build/ci/four_state_bad
run_check "reset run fails when the register port takes its first request an edge late" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_rp_request_late.patch --expect-fail \
  --expect-error 'R7: rp_ack 0 at rp_clk edge 7 after rp_rst_n release' --build-dir build/ci/four_state_bad
run_check "reset run fails when rst_n drops rp_ack between rp_clk edges" make rp-ack-between-edges
run_check "reset run fails when CTRL[3] survives rst_n" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_ctrl_kept.patch --expect-fail \
  --expect-error 'R7: first read after both resets returned 0000000f' --build-dir build/ci/four_state_bad
run_check "reset run fails when rename skips the first allocation" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_guard_no_allocation.patch --expect-fail \
  --expect-error 'R7: no allocation on al[01] 1 edges after rst_n release' --build-dir build/ci/four_state_bad
run_check "reset run fails when the register agent starts late" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_guard_late_register_access.patch \
  --expect-fail --expect-error 'R7: no register access on rp_req 2 rp_clk edges' --build-dir build/ci/four_state_bad
run_check "reset run fails when the pulses of R8 go unchecked" \
  python3 tb/run_bench.py --run reset --four-state --patch tests/cases/reset_guard_unchecked_release.patch \
  --expect-fail --expect-error 'R7: first accesses checked after 2 of 34 rst_n releases' --build-dir build/ci/four_state_bad
run_check "floorplan and placement" make place THREADS="$THREADS"
run_check "placement checks" make place-checks THREADS="$THREADS"

# Equivalence of the placed netlist with the RTL
run_check "equivalence" make equiv THREADS="$THREADS"

# Constraints and taps on the placed design
run_check "sign-off early" \
    signoff_run build/ci/early.log $CONFIG --early build/flow/3_place.def --out build/signoff/ci_early -j "$SIGNOFF_JOBS"

# Floorplan and scan targets
run_check "floorplan and scan check" make floorplan-check
run_check "floorplan and scan check fails on a chained flop renamed into a spare cluster" make floorplan-check-spare-bad

# Spare cells on the placed layouts
run_check "spare cell check" make SPARE_STAGE=place spare-check
run_check "spare cell check fails on a removed cluster and on a used spare" make SPARE_STAGE=place spare-check-bad
run_check "spare cell check fails on a wrong, extra or loose cell, a shared tie and a gated clock" \
    make SPARE_STAGE=place spare-check-items
run_check "spare cell check passes a stand-in edit with its used spares and fails on three wrong edits" \
    make SPARE_STAGE=place spare-check-used

# The 96-entry derivative through placement, with the early sign-off
run_check "synthesis at 96 entries" make SIZE=96 synth THREADS="$THREADS"
run_check "cell count at 96 entries" make SIZE=96 counts
run_check "floorplan and placement at 96 entries" make SIZE=96 place THREADS="$THREADS"
run_check "sign-off early at 96 entries" \
    signoff_run build/ci/early96.log $CONFIG_96 --early build/flow96/3_place.def --out build/signoff/ci_early96 \
    -j "$SIGNOFF_JOBS"
run_check "floorplan and scan check at 96 entries" make SIZE=96 floorplan-check
run_check "spare cell check at 96 entries" make SIZE=96 SPARE_STAGE=place spare-check

# The 1,000 MHz grade's synthesis for its own constraints, with its counts
run_check "synthesis of the 1,000 MHz grade" make SIZE=96 GRADE=1000 synth THREADS="$THREADS"
run_check "cell count of the 1,000 MHz grade" make SIZE=96 GRADE=1000 counts

# Collect the background run
function_verdict() {
    wait "$function_job"
    local status=$?
    cat build/ci/function.out
    return $status
}
run_check "sign-off lock, design, bench, coverage and mutants" function_verdict
function96_verdict() {
    wait "$function96_job"
    local status=$?
    cat build/ci/function96.out
    return $status
}
run_check "sign-off lock, design and bench at 96 entries" function96_verdict
function_eco_verdict() {
    wait "$function_eco_job"
    local status=$?
    cat build/ci/function_eco.out
    return $status
}
run_check "sign-off lock, design and bench of ECO 1 at 64 entries" function_eco_verdict
function96_eco_verdict() {
    wait "$function96_eco_job"
    local status=$?
    cat build/ci/function96_eco.out
    return $status
}
run_check "sign-off lock, design and bench of ECO 1 at 96 entries" function96_eco_verdict
function96_1000_verdict() {
    wait "$function96_1000_job"
    local status=$?
    cat build/ci/function96_1000.out
    return $status
}
run_check "sign-off lock, design and bench of the 1,000 MHz grade" function96_1000_verdict

echo
for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
