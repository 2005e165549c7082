#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh  Four-state reset simulation in Icarus
# ============================================================================
#
# Usage:
#   scripts/reset_sim.sh rtl
#   scripts/reset_sim.sh netlist LANE_NETLIST [TOP_NETLIST]
#   scripts/reset_sim.sh search
#   scripts/reset_sim.sh self-test
#
# Without TOP_NETLIST, the netlist run places the lane netlist in the top
# RTL. A top netlist holds the lanes as instances and runs with the lane
# netlist beside it. Logs go to $RESET_SIM_OUT, by default $BUILD/reset_sim
# (BUILD defaults to build). RESET_SIM_VARIANTS names the runs of each reset
# alone on the top, "isolated known-state" by default. A known-state run
# carries traffic and has its own time limit, RESET_SIM_KNOWN_TIMEOUT.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-build}
case $build in
  /*) ;;
  *)  build=$root/$build ;;
esac
out=${RESET_SIM_OUT:-$build/reset_sim}
case $out in
  /*) ;;
  *)  out=$root/$out ;;
esac
seeds=${RESET_SIM_SEEDS:-3}
alone_seeds=${RESET_SIM_ALONE_SEEDS:-$seeds}
time_limit=${RESET_SIM_TIMEOUT:-600}
known_time_limit=${RESET_SIM_KNOWN_TIMEOUT:-1200}
variants=${RESET_SIM_VARIANTS:-isolated known-state}

# Minimum lengths of the interface specification, section 8, in ps
resets=(core adc rx tx)
declare -A minimum_ps=([core]=64000 [adc]=100000 [rx]=50000 [tx]=50000)
search_floor_ps=${RESET_SIM_SEARCH_FLOOR:-200}

fail() {
  echo "RESET_SIM FAIL: $*"
  exit 1
}

# isolated: the tested domain is held out of the power-up core reset.
# known-state: the four resets come together and traffic runs before the
# tested pulse.
check_variants() {
  local variant
  [[ -n ${variants// /} ]] || fail "no variant in RESET_SIM_VARIANTS"
  for variant in $variants; do
    case $variant in
      isolated | known-state) ;;
      *) fail "unknown variant $variant in RESET_SIM_VARIANTS" ;;
    esac
  done
}

has_variant() {
  [[ " $variants " == *" $1 "* ]]
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

check_tools() {
  local tool
  for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
  done
  # Icarus 12 leaves the delayed signals of the kit models undriven, which
  # turns every kit flop and clock gate into X. Version 13 drives them.
  local version
  version=$(iverilog -V 2>&1 | sed -nE '1s/^Icarus Verilog version ([0-9]+).*/\1/p')
  [[ -n $version ]] || fail "iverilog version not found"
  (( version >= 13 )) || fail "iverilog $version found, 13 or later needed"
  [[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
  cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
  cell_models=(
    "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    "$cell_dir/empty.v"
  )
  local model
  for model in "${cell_models[@]}"; do
    [[ -f $model ]] || fail "cell model $model not found"
  done
}

# RTL files in design.json order, leaving out any named on the command line
design_files() {
  python3 - "$root" "$@" <<'EOF'
import json, sys
root = sys.argv[1]
skip = set(sys.argv[2:])
with open(f"{root}/design.json") as handle:
    files = json.load(handle)["files"]
print("\n".join(f"{root}/{name}" for name in files if name not in skip))
EOF
}

load_rtl() {
  mapfile -t rtl < <(design_files "$@")
  (( ${#rtl[@]} > 0 )) || fail "no RTL files from design.json"
}

# The kit's Verilog covers RVT only. LVT and SLVT cells have the same
# function, so a run copy of each netlist takes the RVT names.
rvt_copy() {
  local netlist=$1
  local copy=$2
  [[ -s $netlist ]] || fail "netlist $netlist not found"
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" >"$copy"
}

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# compile NAME BENCH_TOP FILE...
compile() {
  local name=$1
  local bench_top=$2
  shift 2
  mkdir -p "$out"
  if ! nice iverilog -g2012 -o "$out/$name.vvp" -s "$bench_top" "$@" >"$out/$name.compile.log" 2>&1; then
    grep -v "sorry:" "$out/$name.compile.log" | head -20
    fail "$name does not compile (log $out/$name.compile.log)"
  fi
}

# A run passes only on a finished log with samples taken, no error and the
# pass line
judge() {
  local log=$1
  local result
  result=$(grep -E '^RESULT ' "$log" | tail -1 || true)
  if [[ -z $result ]]; then
    echo "no RESULT line in $log"
    return 1
  fi
  local samples errors
  samples=$(sed -nE 's/.* samples ([0-9]+) .*/\1/p' <<<"$result")
  errors=$(sed -nE 's/.* errors ([0-9]+).*/\1/p' <<<"$result")
  if [[ -z $samples || -z $errors ]]; then
    echo "unparsed result line: $result"
    return 1
  fi
  if (( samples == 0 || errors != 0 )) || grep -qE '^(ERROR|RESET FAIL)' "$log" || ! grep -qx 'RESET PASS' "$log"; then
    grep -E '^(ERROR|UNKNOWN)' "$log" | head -12
    echo "$result"
    return 1
  fi
  echo "$result"
}

# run NAME PLUSARG...
run() {
  local name=$1
  local run_name=$2
  shift 2
  local log=$out/$run_name.log
  local status=0
  timeout "$time_limit" nice vvp -n "$out/$name.vvp" "$@" >"$log" 2>&1 || status=$?
  if (( status != 0 )); then
    echo "$run_name: vvp stopped with status $status (log $log)"
    return 1
  fi
  judge "$log" | sed "s/^/$run_name: /"
  return "${PIPESTATUS[0]}"
}

# Each seed draws other clock phases. The four resets come together at
# power-up, then each alone at its minimum length in every variant.
seed_runs() {
  local name=$1
  local seed reset group failed=0
  local -A total=() passed=()
  for seed in $(seq 1 "$seeds"); do
    count together run "$name" "$name.seed$seed" "+seed=$seed" || failed=1
  done
  if [[ $name != lane_* && $name != bad_lane* ]]; then
    if has_variant isolated; then
      for reset in "${resets[@]}"; do
        for seed in $(seq 1 "$alone_seeds"); do
          count isolated run "$name" "$name.$reset.seed$seed" "+seed=$seed" "+alone=$reset" || failed=1
        done
      done
    fi
    if has_variant known-state; then
      for reset in "${resets[@]}"; do
        for seed in $(seq 1 "$alone_seeds"); do
          time_limit=$known_time_limit count known-state run "$name" "$name.known.$reset.seed$seed" \
            "+seed=$seed" "+alone=$reset" +known_state || failed=1
        done
      done
    fi
  fi
  for group in together isolated known-state; do
    [[ -n ${total[$group]:-} ]] || continue
    echo "SUMMARY $name $group: ${passed[$group]} of ${total[$group]} runs pass"
  done
  return $failed
}

# count GROUP COMMAND... runs COMMAND and adds its outcome to the caller's
# totals of GROUP
count() {
  local group=$1
  shift
  total[$group]=$(( ${total[$group]:-0} + 1 ))
  passed[$group]=${passed[$group]:-0}
  "$@" || return 1
  passed[$group]=$(( ${passed[$group]} + 1 ))
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

mode_rtl() {
  local failed=0
  load_rtl
  compile top_rtl ucn_reset_tb "${rtl[@]}" "$root"/macros/*.sv "${cell_models[@]}" "$root/tests/reset/ucn_reset_tb.sv"
  compile lane_rtl ucn_lane_reset_tb "${rtl[@]}" "$root/tests/reset/ucn_lane_reset_tb.sv"
  seed_runs top_rtl || failed=1
  seed_runs lane_rtl || failed=1
  return $failed
}

mode_netlist() {
  local lane_netlist=${1:-}
  local top_netlist=${2:-}
  local failed=0
  [[ -n $lane_netlist ]] || fail "netlist mode needs the lane netlist"
  mkdir -p "$out"
  rvt_copy "$lane_netlist" "$out/lane_netlist.v"
  compile lane_netlist ucn_lane_reset_tb "$out/lane_netlist.v" "${cell_models[@]}" "$root/tests/reset/ucn_lane_reset_tb.sv"
  seed_runs lane_netlist || failed=1

  if [[ -n $top_netlist ]]; then
    rvt_copy "$top_netlist" "$out/top_netlist.v"
    compile top_netlist ucn_reset_tb -DRESET_NETLIST "$out/top_netlist.v" "$out/lane_netlist.v" "$root"/macros/*.sv "${cell_models[@]}" "$root/tests/reset/ucn_reset_tb.sv"
    seed_runs top_netlist || failed=1
  else
    load_rtl rtl/ucn_lane.sv
    compile top_lane_netlist ucn_reset_tb "${rtl[@]}" "$out/lane_netlist.v" "$root"/macros/*.sv "${cell_models[@]}" "$root/tests/reset/ucn_reset_tb.sv"
    seed_runs top_lane_netlist || failed=1
  fi
  return $failed
}

# Halves each reset alone from its minimum length until a pulse fails on
# some seed or the floor is reached, and prints the shortest that passed
mode_search() {
  local reset length shortest failed=0 seed passed
  load_rtl
  compile top_rtl ucn_reset_tb "${rtl[@]}" "$root"/macros/*.sv "${cell_models[@]}" "$root/tests/reset/ucn_reset_tb.sv"
  for reset in "${resets[@]}"; do
    length=${minimum_ps[$reset]}
    shortest=
    while (( length >= search_floor_ps )); do
      passed=1
      for seed in $(seq 1 "$seeds"); do
        run top_rtl "search.$reset.$length.seed$seed" "+seed=$seed" "+alone=$reset" "+${reset}_ps=$length" \
          >/dev/null || passed=0
      done
      (( passed )) || break
      shortest=$length
      length=$(( length / 2 ))
    done
    if [[ -z $shortest ]]; then
      echo "SEARCH $reset: the minimum of ${minimum_ps[$reset]} ps fails"
      failed=1
    elif (( length >= search_floor_ps )); then
      echo "SEARCH $reset: minimum ${minimum_ps[$reset]} ps, shortest passing $shortest ps, $length ps fails"
    else
      echo "SEARCH $reset: minimum ${minimum_ps[$reset]} ps, shortest passing $shortest ps, none shorter tried"
    fi
  done
  return $failed
}

# Each bad input must be caught. The self-test passes only when every one
# of them fails.
mode_self_test() {
  local failed=0
  load_rtl
  compile top_rtl ucn_reset_tb "${rtl[@]}" "$root"/macros/*.sv "${cell_models[@]}" "$root/tests/reset/ucn_reset_tb.sv"
  compile lane_rtl ucn_lane_reset_tb "${rtl[@]}" "$root/tests/reset/ucn_lane_reset_tb.sv"

  # rst_core_n never asserted
  if run top_rtl bad_top_no_core_reset +core_ps=0; then
    echo "self-test: a top without core reset passed"
    failed=1
  fi

  # Lane resets shorter than the synchronizers need
  if run lane_rtl bad_lane_short_reset +core_cycles=2 +adc_cycles=1; then
    echo "self-test: a lane with shortened resets passed"
    failed=1
  fi

  # rst_adc_n alone left unasserted, so the adc domain keeps its power-up
  # state
  if run top_rtl bad_top_adc_unasserted +seed=1 +alone=adc +adc_ps=0; then
    echo "self-test: a top whose rst_adc_n never asserted passed"
    failed=1
  fi
  grep -q 'ERROR reset net adc_rst never asserted' "$out/bad_top_adc_unasserted.log" || {
    echo "self-test: the unasserted rst_adc_n failed for another reason"
    failed=1
  }

  # A receive synchronizer that asserts only on a chain_rx_clk edge, so a
  # 0.3 ns pulse between two edges is too short to clear its domain, while
  # the minimum length still passes
  local top=$root/rtl/ucn_top.sv
  local clocked=$out/clocked_rx
  mkdir -p "$clocked"
  sed -E 's/^  ucn_reset_sync u_rx_rst_sync /  ucn_reset_sync_clocked u_rx_rst_sync /' "$top" >"$clocked/ucn_top.sv"
  sed -E -e 's/^module ucn_reset_sync \(/module ucn_reset_sync_clocked (/' \
    -e 's/always_ff @\(posedge clk or negedge rst_n_in\)/always_ff @(posedge clk)/' \
    "$root/rtl/ucn_reset_sync.sv" >"$clocked/ucn_reset_sync_clocked.sv"
  if cmp -s "$top" "$clocked/ucn_top.sv" || ! grep -q 'always_ff @(posedge clk) begin' "$clocked/ucn_reset_sync_clocked.sv"; then
    echo "self-test: receive synchronizer not found in $top or rtl/ucn_reset_sync.sv"
    failed=1
  else
    load_rtl rtl/ucn_top.sv
    compile top_clocked_rx ucn_reset_tb "${rtl[@]}" "$clocked/ucn_top.sv" "$clocked/ucn_reset_sync_clocked.sv" \
      "$root"/macros/*.sv "${cell_models[@]}" "$root/tests/reset/ucn_reset_tb.sv"
    run top_clocked_rx good_top_clocked_rx +seed=1 +alone=rx || failed=1
    if run top_clocked_rx bad_top_short_rx +seed=1 +alone=rx +rx_ps=300 +pulse_ps=301000; then
      echo "self-test: a 0.3 ns receive reset missed by its synchronizer passed"
      failed=1
    fi
    grep -q 'ERROR reset net rx_rst never asserted' "$out/bad_top_short_rx.log" || {
      echo "self-test: the short receive reset failed for another reason"
      failed=1
    }

    # Known state, with the receive write pointer forced to X halfway
    # through the pulse. The minimum length clears it, and a 0.3 ns pulse
    # that the synchronizer misses leaves the X to reach core_clk.
    run top_clocked_rx good_known_forced_rx +seed=1 +alone=rx +known_state +force_unknown || failed=1
    if run top_clocked_rx bad_known_short_rx +seed=1 +alone=rx +known_state +force_unknown +rx_ps=300; then
      echo "self-test: a known-state receive reset too short to clear a forced X passed"
      failed=1
    fi
    grep -q 'rx_not_empty x' "$out/bad_known_short_rx.log" || {
      echo "self-test: the short known-state receive reset failed for another reason"
      failed=1
    }
  fi

  # A log cut before its result
  load_rtl
  run top_rtl good_top +seed=1 || failed=1
  grep -v -e '^RESULT' -e '^RESET' "$out/good_top.log" >"$out/bad_cut.log"
  if judge "$out/bad_cut.log"; then
    echo "self-test: a log without its result passed"
    failed=1
  fi

  # A variant that does not exist
  if (variants=isolation; check_variants) >/dev/null 2>&1; then
    echo "self-test: an unknown variant passed"
    failed=1
  fi

  # Icarus missing from the path
  if (PATH=/nonexistent; check_tools) >/dev/null 2>&1; then
    echo "self-test: a missing simulator passed"
    failed=1
  fi

  # A Gram engine whose est_ready never rises, which the unknown and reset
  # checks alone would pass
  local engine=$root/rtl/ucn_gram_engine.sv
  local stuck=$out/stuck_ready/ucn_gram_engine.sv
  mkdir -p "$out/stuck_ready"
  sed -E "s/est_ready <= \(phase == PHASE_READY\)[^;]*;/est_ready <= 1'b0;/" "$engine" >"$stuck"
  if cmp -s "$engine" "$stuck"; then
    echo "self-test: est_ready assignment not found in $engine"
    failed=1
  else
    load_rtl rtl/ucn_gram_engine.sv
    compile top_stuck_ready ucn_reset_tb "${rtl[@]}" "$stuck" "$root"/macros/*.sv "${cell_models[@]}" \
      "$root/tests/reset/ucn_reset_tb.sv"
    if run top_stuck_ready bad_top_stuck_ready +seed=1; then
      echo "self-test: a top whose est_ready never rises passed"
      failed=1
    fi
  fi

  # A lane netlist whose sample_ready flop has no reset
  compile bad_lane_netlist ucn_lane_reset_tb "$root/tests/reset/ucn_lane_unreset.v" "${cell_models[@]}" \
    "$root/tests/reset/ucn_lane_reset_tb.sv"
  if run bad_lane_netlist bad_lane_netlist; then
    echo "self-test: a lane netlist with an unreset output passed"
    failed=1
  fi

  # A top netlist that is not there
  if (mode_netlist "$root/tests/reset/ucn_lane_unreset.v" "$out/absent_top.v") >"$out/bad_missing_top.log" 2>&1; then
    echo "self-test: a missing top netlist passed"
    failed=1
  fi
  grep -q 'absent_top.v not found' "$out/bad_missing_top.log" || {
    echo "self-test: a missing top netlist failed for another reason"
    failed=1
  }

  # Icarus 12 first in the path, when this machine has it
  if [[ -x /usr/bin/iverilog ]] && /usr/bin/iverilog -V 2>&1 | grep -q 'version 12'; then
    if (PATH=/usr/bin:/bin; check_tools) >/dev/null 2>&1; then
      echo "self-test: Icarus 12 passed the tool check"
      failed=1
    fi
  fi

  return $failed
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

mode=${1:-rtl}
shift || true
check_tools
check_variants

case $mode in
  rtl)       mode_rtl && status=0 || status=1 ;;
  search)    mode_search && status=0 || status=1 ;;
  netlist)   mode_netlist "$@" && status=0 || status=1 ;;
  self-test) mode_self_test && status=0 || status=1 ;;
  *)         fail "unknown mode $mode" ;;
esac

if (( status == 0 )); then
  echo "RESET_SIM PASS ($mode)"
else
  fail "$mode (logs in $out)"
fi
