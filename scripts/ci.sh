#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous-integration steps and their tally
# ============================================================================

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.out

# One step: name, then the command. Output goes to build/ci/NAME.log, and
# one result line to the group's output.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -n 40 "build/ci/$name.log" | sed 's/^/    /'
  fi
  grep -h '^SIGNOFF' "build/ci/$name.log" | sed 's/^/    /' || true
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The function checks run in two groups beside the flow, and the top's two
# early checks side by side once it is synthesized.
lane_function_steps() {
  step lane_function signoff run signoff/ucn_lane.toml --only lock,design,bench,coverage --out build/ci/lane_function -j 4
  step reset_four_state make --no-print-directory reset-sim
  step writer_sim make --no-print-directory writer-sim
}

top_function_steps() {
  step top_function signoff run signoff/ucn_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j 6
  step checks_self_test make --no-print-directory checks-self-test
}

flow_steps() {
  step lane_place make --no-print-directory lane-place
  step lane_floorplan_check make --no-print-directory lane-check
  step lane_scan_shift make --no-print-directory scan-sim
  step lane_early signoff run signoff/ucn_lane.toml --early build/flow_lane/results/asap7/ucn_lane/base/3_3_place_gp.odb --out build/ci/lane_early -j 4
  step top_synth make --no-print-directory top-synth LANE_ABSTRACT_SOURCE=4_cts
  step top_early signoff run signoff/ucn_top.toml --early build/flow_top/results/asap7/ucn_top/base/1_2_yosys.v --out build/ci/top_early -j 4 \
    > build/ci/top_early.out 2>&1 &
  local early_job=$!
  step top_floorplan_check make --no-print-directory top-ci LANE_ABSTRACT_SOURCE=4_cts
  wait "$early_job"
  cat build/ci/top_early.out
}

lane_function_steps > build/ci/lane_function.out 2>&1 &
lane_job=$!
top_function_steps > build/ci/top_function.out 2>&1 &
top_job=$!
flow_steps > build/ci/flow.out 2>&1
wait "$lane_job" "$top_job"

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

results=(build/ci/flow.out build/ci/lane_function.out build/ci/top_function.out)
cat "${results[@]}"
passed=$(cat "${results[@]}" | grep -cE '^PASS  [a-z0-9_]+  \([0-9]+ s\)$')
failed=$(cat "${results[@]}" | grep -cE '^FAIL  [a-z0-9_]+  \([0-9]+ s\)$')
expected=12
echo "ci: $passed passed, $failed failed"
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) result lines, expected $expected"
  exit 1
fi
[ "$failed" -eq 0 ]
