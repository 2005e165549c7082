#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, sign-off runs and project checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CORES=${CORES:-8}
LOGS=$BUILD/signoff_steps
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# One step: name, then the command. Output goes to LOGS/NAME.log.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -n 20 "$LOGS/$name.log"
  fi
  grep -h '^SIGNOFF' "$LOGS/$name.log" || true
}

# ----------------------------------------------------------------------------
# Lane, then the top on the lane's views
# ----------------------------------------------------------------------------

step lane_gds make --no-print-directory lane-final
step lane_signoff signoff run signoff/ucn_lane.toml --out "$BUILD/signoff/ucn_lane" -j "$CORES" --record
step top_gds make --no-print-directory top-final
step top_eco make --no-print-directory top-eco
step top_signoff signoff run signoff/ucn_top.toml --out "$BUILD/signoff/ucn_top" -j "$CORES" --record
step views make --no-print-directory views

# ----------------------------------------------------------------------------
# What the sign-off command does not measure
# ----------------------------------------------------------------------------

step clock_reports make --no-print-directory clock-reports
step design_reports make --no-print-directory design-reports
step flat_timing make --no-print-directory flat-timing
step scan_shift_lane make --no-print-directory scan-sim
step scan_shift_top make --no-print-directory scan-sim-top
step reset_four_state make --no-print-directory reset-sim reset-sim-final
step bench_misses make --no-print-directory bench-misses

# Each check on its bad inputs
step checks_self_test make --no-print-directory checks-self-test
step reports_self_test make --no-print-directory reports-self-test
step flat_self_test make --no-print-directory flat-self-test
step views_self_test make --no-print-directory views-self-test

echo "signoff: $passed passed, $failed failed${failures[*]:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
