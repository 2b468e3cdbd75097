#!/usr/bin/env bash
# Murphi model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models=$root/model/murphi
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "MODEL FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 2
  fi
done
mkdir -p "$build"

passed=0
failed=0

# Run one model. Settings are NAME=VALUE pairs for its constants, and the
# expectation is "pass" or the text that the counterexample must print.
run_model() {
  local model=$1 name=$2 expect=$3
  shift 3
  local source=$build/$name.m
  cp "$models/$model.m" "$source"

  # Set the constants and make sure that each one was found
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : " "$source"; then
      echo "MODEL FAIL $name: no constant $constant in $model.m"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
  done

  # Generate and compile the verifier
  echo "model $name: generating and compiling"
  if ! rumur --deadlock-detection stuck --threads "$threads" --pack-state off \
       --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1; then
    echo "MODEL FAIL $name: rumur rejected the model (see $build/$name.gen.log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "MODEL FAIL $name: the verifier did not compile (see $build/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  # Run the verifier within the time limit
  echo "model $name: checking (limit ${time_limit} s)"
  local start=$SECONDS
  timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states,' "$build/$name.log" | tail -1 | tr -d ',')

  if [ "$status" -eq 124 ]; then
    echo "MODEL FAIL $name: no verdict within ${time_limit} s"
    failed=$((failed + 1))
  elif grep -q "No error found" "$build/$name.log"; then
    if [ "$expect" = pass ]; then
      echo "MODEL PASS $name: no error in $states, ${seconds} s"
      passed=$((passed + 1))
    else
      echo "MODEL FAIL $name: expected a counterexample ($expect), found none in $states"
      failed=$((failed + 1))
    fi
  elif grep -q "error(s) found" "$build/$name.log"; then
    if [ "$expect" != pass ] && grep -qF "$expect" "$build/$name.log"; then
      echo "MODEL PASS $name: counterexample as expected ($expect), ${seconds} s"
      passed=$((passed + 1))
    else
      echo "MODEL FAIL $name: counterexample, see $build/$name.log"
      grep -A2 "error trace for the error" "$build/$name.log" | tail -1
      failed=$((failed + 1))
    fi
  else
    echo "MODEL FAIL $name: the verifier stopped without a verdict (exit $status), see $build/$name.log"
    failed=$((failed + 1))
  fi
}

# Message protocol and its broken variants
order_error="a load retires with a value that total store order forbids"
run_model lq_messages messages pass
run_model lq_messages messages_sibling_at_check "$order_error" BUG_SIBLING_AT_CHECK=1
run_model lq_messages messages_late_snoop "$order_error" BUG_LATE_SNOOP=1
run_model lq_messages messages_silent_eviction "$order_error" BUG_SILENT_EVICTION=1
run_model lq_messages messages_no_snooped_mark "$order_error" BUG_NO_SNOOPED_MARK=1
run_model lq_messages messages_snooped_sibling_only "$order_error" BUG_SNOOPED_SIBLING_ONLY=1
run_model lq_messages messages_keep_late_messages "carries the tag of a live load" BUG_KEEP_LATE_MESSAGES=1

# Pipeline with snoops, with stores, and with one of each
run_model lq_pipeline pipeline_snoops pass ALLOCS=4 STORES=0 SNOOPS=2
run_model lq_pipeline pipeline_stores pass ALLOCS=4 STORES=2 SNOOPS=0
run_model lq_pipeline pipeline_mixed pass ALLOCS=3 STORES=1 SNOOPS=1

# Pipeline variants, each of which must fail
snoop_error="a load hit by a snoop at or before R-4 retires"
run_model lq_pipeline pipeline_pair_head_only "the queue does not empty" BUG_PAIR_HEAD_ONLY=1 STORES=0 SNOOPS=1
run_model lq_pipeline pipeline_mark_late "$snoop_error" BUG_MARK_LATE=1 STORES=0 SNOOPS=1
run_model lq_pipeline pipeline_no_gen_check "a load retires without its own writeback" BUG_NO_GEN_CHECK=1 STORES=0 SNOOPS=0
run_model lq_pipeline pipeline_match_clears_mark "$snoop_error" BUG_MATCH_CLEARS_MARK=1 STORES=0 SNOOPS=2

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
