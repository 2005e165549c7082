#!/usr/bin/env bash
# ============================================================================
# run.sh  Run one views step and judge its log
# ============================================================================

# Usage: run.sh LOG TOOL SCRIPT. TOOL is sta, openroad, klayout or tclsh.
# With VIEWS_JUDGE=1 an existing log is judged without a run.

set -uo pipefail

log=${1:?usage: run.sh LOG TOOL SCRIPT}
tool=${2:?usage: run.sh LOG TOOL SCRIPT}
script=${3:?usage: run.sh LOG TOOL SCRIPT}
messages=()

fail() {
  messages+=("$(printf '%-7s %-40s %s' FAIL "$1" "$2")")
}

# ============================================================================
# Run
# ============================================================================

if [[ ${VIEWS_JUDGE:-0} != 1 ]]; then
  mkdir -p "$(dirname "$log")"
  case $tool in
    sta | openroad) command=("$tool" -no_init -no_splash -threads 1 -exit "$script") ;;
    klayout) command=(klayout -b -r "$script") ;;
    tclsh) command=(tclsh "$script" "${@:4}") ;;
    *) echo "FAIL    views_run  unknown tool $tool"; exit 1 ;;
  esac
  if ! command -v "${command[0]}" > /dev/null; then
    fail views_run "${command[0]} not found"
  else
    limit=${VIEWS_TIMEOUT:-3600}
    timeout "$limit" nice taskset -c "${VIEWS_CPUS:-14}" "${command[@]}" > "$log" 2>&1
    status=$?
    if ((status == 124)); then
      fail views_run "time-out after $limit s"
    elif ((status != 0)) && ! grep -q '^REPORT  [a-z_]* FAIL' "$log"; then
      fail views_run "$tool stopped with status $status"
    fi
  fi
fi

if [[ ! -s $log ]]; then
  fail views_log "no log at $log"
  printf '%s\n' "${messages[@]}"
  exit 1
fi

# ============================================================================
# Line forms
# ============================================================================

# Report lines, and OpenSTA's warning 1010 for the clock pairs without a
# common period, which the arcs leave alone. Any other line is unparsed.
forms=(
  '^(INFO|PASS|FAIL|FIGURE) +[a-zA-Z0-9_]+ '
  '^REPORT  [a-z_]+ (PASS|FAIL)'
  '^Warning 1010: No common period was found between clocks '
)

number=0
unparsed=0
while IFS= read -r text; do
  number=$((number + 1))
  for form in "${forms[@]}"; do
    [[ $text =~ $form ]] && continue 2
  done
  unparsed=$((unparsed + 1))
  ((unparsed <= 5)) && fail views_log "unparsed line $number: ${text:0:120}"
done < "$log"
((unparsed > 5)) && fail views_log "$unparsed unparsed lines in all"

last=$(tail -n 1 "$log")
[[ $last =~ ^REPORT\ \ [a-z_]+\ (PASS|FAIL) ]] || fail views_log "log does not end in a REPORT line"

# ============================================================================
# Verdict
# ============================================================================

grep -E '^(FIGURE|PASS|FAIL|REPORT) ' "$log"
((${#messages[@]})) && printf '%s\n' "${messages[@]}"

if ((${#messages[@]})) || grep -Eq '^FAIL ' "$log" || [[ ! $last =~ ^REPORT\ \ [a-z_]+\ PASS$ ]]; then
  exit 1
fi
exit 0
