#!/bin/bash
# The landing checks: sign-off function groups, unit benches, the flow through placement and
# the placed-design checks. Each step runs even when an earlier one failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED"
    tail -25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# SIGNOFF OPEN (every miss listed in signoff/pending) exits 0; a miss not listed exits 1.
# Coverage runs on every landing from RTL freeze on.
step function signoff run signoff/isoe.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/function
step place make place THREADS="$threads"
step check-constraints make check-constraints THREADS="$threads"
step check-constraints-damaged make check-constraints-damaged THREADS="$threads"
step check-floorplan make check-floorplan THREADS="$threads"
step check-floorplan-damaged make check-floorplan-damaged THREADS="$threads"
step early signoff run signoff/isoe.toml --early build/flow/place.odb -j "$threads" --out build/ci/early

grep -h '^SIGNOFF' build/ci/function/report.txt build/ci/early/report.txt 2>/dev/null || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
