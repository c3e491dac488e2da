#!/bin/bash
# Full sign-off: the design rebuilt to GDS, the signoff command in every mode, then the
# project's own checks on the final database and netlist, beside the signoff command. Each
# step runs even when an earlier one failed, and the verdict lines are collected at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/signoff-steps

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > "build/signoff-steps/$name.log" 2>&1; then
    echo "signoff: $name passed"
    passed=$((passed + 1))
  else
    echo "signoff: $name FAILED"
    tail -25 "build/signoff-steps/$name.log"
    failed=$((failed + 1))
  fi
}

step build make final THREADS="$threads"
# SIGNOFF OPEN (every miss listed in signoff/pending) exits 0. RECORD=1 renews runs/signoff.csv,
# which is then committed with the run's record.
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# The own checks read only the final database and netlist, so they run beside the signoff
# command, in a subshell whose counts are read back from a file. Each make call takes the
# build's thread count, which the stamps of the early stages carry: with another count, run 19's
# check-final rebuilt the floorplan and deleted the placed database.
own_checks() {
  passed=0
  failed=0
  step scan-flush make scan-flush THREADS="$threads" SCAN_NETLIST=build/flow/final.v
  step scan-flush-broken make scan-flush-broken THREADS="$threads" SCAN_NETLIST=build/flow/final.v
  step reset-check make reset-check
  step reset-check-broken make reset-check-broken
  step bench-builders make bench-builders THREADS="$threads"
  step check-final make check-final THREADS="$threads"
  step check-scan-enable make check-scan-enable THREADS="$threads" CHECK_DB=build/flow/final.odb
  step check-scan-enable-damaged make check-scan-enable-damaged THREADS="$threads" CHECK_DB=build/flow/final.odb
  step margins make margins THREADS="$threads"
  step clock-skew make clock-skew THREADS="$threads"
  step clock-skew-damaged make clock-skew-damaged THREADS="$threads"
  step views make views THREADS="$threads"
  step check-lef make check-lef THREADS="$threads"
  step check-lef-damaged make check-lef-damaged THREADS="$threads"
  echo "$passed $failed" > build/signoff-steps/own-checks.count
}
rm -f build/signoff-steps/own-checks.count
own_checks > build/signoff-steps/own-checks.out 2>&1 &
own_pid=$!
step signoff signoff run signoff/isoe.toml -j "$threads" "${record[@]}" --out build/signoff/isoe
wait "$own_pid"
cat build/signoff-steps/own-checks.out
if read -r own_passed own_failed < build/signoff-steps/own-checks.count; then
  passed=$((passed + own_passed))
  failed=$((failed + own_failed))
else
  echo "signoff: the own checks left no count"
  failed=$((failed + 1))
fi

grep -h '^SIGNOFF' build/signoff-steps/signoff.log 2>/dev/null || echo "signoff: no verdict"
grep -h '^check_floorplan: \(clean\|.*violations\)' build/flow/check_final.log 2>/dev/null || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
