#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Run one flat timing session and judge its log
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# With FLAT_JUDGE=1 an existing log is judged without a run
log=${1:?usage: flat_timing.sh LOG}
judge_only=${FLAT_JUDGE:-0}

corner=${CORNER:-}
mode=${MODE:-}
lanes=${LANES:-u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
[[ $lanes == none ]] && lanes=""
suffix=$(echo "${mode}_${corner}" | tr '[:upper:]' '[:lower:]')
messages=()

fail() {
  messages+=("$(printf '%-7s %-40s %s' FAIL "$1" "$2")")
}

# ============================================================================
# Run
# ============================================================================

if [[ $judge_only != 1 ]]; then
  mkdir -p "$(dirname "$log")"
  limit=${FLAT_TIMEOUT:-1800}
  timeout "$limit" nice taskset -c "${FLAT_CPUS:-14}" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" >"$log" 2>&1
  status=$?
  if ((status == 124)); then
    fail flat_run "time-out after $limit s"
  elif ((status != 0)) && ! grep -q '^REPORT  flat FAIL' "$log"; then
    fail flat_run "sta stopped with status $status"
  fi
fi

if [[ ! -s $log ]]; then
  fail flat_log "no log at $log"
  printf '%s\n' "${messages[@]}"
  echo "FLAT FAIL $corner $mode"
  exit 1
fi

# ============================================================================
# Line forms
# ============================================================================

# Report lines, and the OpenSTA warnings that a clean run prints: 1212 on
# the kit's Liberty, and 1010 for the asynchronous clock pairs, whose
# crossings the constraints bound. Any other line is unparsed.
forms=(
  '^FIGURE +[a-z0-9_]+ +-?[0-9]+(\.[0-9])? [a-z]+$'
  '^(PASS|FAIL) +[a-z0-9_]+ +-?[0-9]+\.[0-9] ps limit (<=|>=) [0-9.]+$'
  '^FAIL +[a-z0-9_]+ +[^ ].*$'
  '^PASS +annotation +every loaded driver annotated$'
  '^PATH +[a-z0-9_]+ +[^ ]+ -> [^ ]+$'
  '^INFO +[^ ]'
  '^REPORT +flat (PASS|FAIL)'
  '^Warning (1212|1010): '
)

number=0
unparsed=0
while IFS= read -r text; do
  number=$((number + 1))
  for form in "${forms[@]}"; do
    [[ $text =~ $form ]] && continue 2
  done
  unparsed=$((unparsed + 1))
  ((unparsed <= 5)) && fail flat_log "unparsed line $number: ${text:0:120}"
done <"$log"
((unparsed > 5)) && fail flat_log "$unparsed unparsed lines in all"

# ============================================================================
# Required lines
# ============================================================================

classes="top"
[[ -n $lanes ]] && classes="lane boundary top"

required=(PASS:annotation)
for check in setup hold; do
  for class in $classes; do
    required+=("PATH:flat_${check}_${class}_$suffix"
               "FIGURE:flat_${check}_tns_${class}_$suffix"
               "FIGURE:flat_${check}_failing_${class}_$suffix"
               "VERDICT:flat_${check}_slack_${class}_$suffix")
  done
  required+=("FIGURE:flat_${check}_slack_$suffix")
done
for partition in $lanes top; do
  required+=("FIGURE:flat_core_registers_${partition}_$suffix" "VERDICT:flat_core_skew_${partition}_$suffix")
done
required+=("FIGURE:flat_core_insertion_min_$suffix" "FIGURE:flat_core_insertion_mean_$suffix"
           "VERDICT:flat_core_insertion_max_$suffix" "VERDICT:flat_core_skew_block_$suffix")
if [[ ${TOP_DESIGN:-ucn_top} == ucn_top && $mode == func ]]; then
  required+=("FIGURE:flat_reset_divider_$suffix" "FIGURE:flat_reset_sync_$suffix" "VERDICT:flat_reset_order_$suffix")
fi

missing=0
for entry in "${required[@]}"; do
  kind=${entry%%:*}
  name=${entry#*:}
  pattern="^$kind +$name "
  [[ $kind == VERDICT ]] && pattern="^(PASS|FAIL) +$name "
  if ! grep -Eq "$pattern" "$log"; then
    missing=$((missing + 1))
    ((missing <= 5)) && fail flat_log "missing $kind line for $name"
  fi
done
((missing > 5)) && fail flat_log "$missing required lines missing in all"

last=$(tail -n 1 "$log")
[[ $last =~ ^REPORT\ +flat\ (PASS|FAIL) ]] || fail flat_log "log does not end in a REPORT line"

# ============================================================================
# Verdict
# ============================================================================

grep -E '^(FIGURE|PASS|FAIL|PATH|REPORT) ' "$log"
((${#messages[@]})) && printf '%s\n' "${messages[@]}"

if ((${#messages[@]})) || grep -Eq '^FAIL ' "$log" || [[ $last != "REPORT  flat PASS" ]]; then
  echo "FLAT FAIL $corner $mode"
  exit 1
fi
echo "FLAT PASS $corner $mode"
