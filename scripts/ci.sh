#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous-integration steps and their tally
# ============================================================================

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# One step: name, then the command. Output goes to build/ci/NAME.log.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
  grep -h '^SIGNOFF' "build/ci/$name.log" || true
}

# ----------------------------------------------------------------------------
# Function checks and the flow side by side
# ----------------------------------------------------------------------------

function_steps() {
  step lane_function signoff run signoff/ucn_lane.toml --only lock,design,bench,coverage --out build/ci/lane_function -j 4
  step top_function signoff run signoff/ucn_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j 6
  step reset_four_state make --no-print-directory reset-sim
  step writer_sim make --no-print-directory writer-sim
  step checks_self_test make --no-print-directory checks-self-test
}

flow_steps() {
  step lane_place make --no-print-directory lane-place
  step lane_floorplan_check make --no-print-directory lane-check
  step lane_scan_shift make --no-print-directory scan-sim
  step lane_early signoff run signoff/ucn_lane.toml --early build/flow_lane/results/asap7/ucn_lane/base/3_3_place_gp.odb --out build/ci/lane_early -j 4
  step top_synth make --no-print-directory top-synth LANE_ABSTRACT_SOURCE=4_cts
  step top_early signoff run signoff/ucn_top.toml --early build/flow_top/results/asap7/ucn_top/base/1_2_yosys.v --out build/ci/top_early -j 4
  step top_floorplan_check make --no-print-directory top-ci LANE_ABSTRACT_SOURCE=4_cts
}

function_steps > build/ci/function.out 2>&1 &
function_job=$!
flow_steps
wait "$function_job"
cat build/ci/function.out
passed=$((passed + $(grep -c '^PASS ' build/ci/function.out)))
failed=$((failed + $(grep -c '^FAIL ' build/ci/function.out)))

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
