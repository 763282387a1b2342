#!/usr/bin/env bash
# Run one proof

set -u -o pipefail

if [ $# -lt 4 ]; then
  echo "usage: run_proof.sh proved|refuted LABEL WORKDIR SBYFILE [TASK]" >&2
  exit 2
fi

expect=$1
label=$2
workdir=$3
shift 3

# Show the engines' verdicts and each deeper frame or step as the run goes
mkdir -p "$(dirname "$workdir")"
log=$workdir.log
echo "Running $label: sby $* in $workdir"
start=$(date +%s)
sby -f -j "${PROOF_JOBS:-3}" -d "$workdir" "$@" 2>&1 | tee "$log" | awk '
  { line = $0; sub(/^SBY [0-9:]+ \[[^]]*\] /, "", line) }
  / summary: | DONE |Status returned|Temporal induction|BMC failed|Assert failed/ { print "  " line; fflush(); next }
  match($0, /engine_[0-9]+: [0-9]+ : /) {
    split(substr($0, RSTART, RLENGTH), part, " ")
    if (part[2] + 0 > deepest[part[1]] + 0) { deepest[part[1]] = part[2]; print "  " part[1] " pdr frame " part[2]; fflush() }
    next
  }
  match($0, /engine_[0-9.a-z]+: .*Checking assertions in step [0-9]+/) {
    split(line, part, " "); step = line; sub(/.*step /, "", step); sub(/\.\./, "", step)
    print "  " part[1] " step " step; fflush()
  }'
elapsed=$(( $(date +%s) - start ))
status=$(awk '{ print $1; exit }' "$workdir/status" 2>/dev/null)
status=${status:-ERROR}

# Name the depth that an undecided run reached
reached() {
  local frame step
  frame=$(grep -aoE 'engine_[0-9]+: [0-9]+ : ' "$log" | awk '{ print $2 }' | sort -n | tail -1)
  step=$(grep -aoE 'Checking assertions in step [0-9]+' "$log" | awk '{ print $5 }' | sort -n | tail -1)
  echo "deepest pdr frame ${frame:-none}, deepest bmc step ${step:-none}"
}

if [ "$expect" = proved ]; then
  if [ "$status" = PASS ]; then
    echo "PASS: $label proved in ${elapsed} s"
    exit 0
  fi
  case $status in
    TIMEOUT|UNKNOWN) echo "FAIL: $label undecided ($status) after ${elapsed} s, $(reached)" ;;
    *) echo "FAIL: $label did not prove ($status) after ${elapsed} s, see $log" ;;
  esac
  exit 1
fi

# A refuted proof must end with a counterexample, not with an error or a time-out
if [ "$status" = FAIL ] && grep -aqE 'counterexample trace( \[basecase\])?:' "$log"; then
  echo "PASS: $label fails as expected, in ${elapsed} s, with a counterexample to:"
  cat "$log" "$workdir/FAIL" 2>/dev/null | grep -aE 'failed assertion .* step [0-9]+$' \
    | sed 's/.*failed assertion /  /' | sort -u
  exit 0
fi
echo "FAIL: $label should fail with a counterexample but ended $status after ${elapsed} s, see $log"
exit 1
