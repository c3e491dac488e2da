#!/bin/bash
# The landing checks: sign-off function groups beside the flow through global placement, then
# the placed-design checks. Each step runs even when an earlier one failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The function groups take a third of the threads, the flow the rest.
threads=${THREADS:-12}
function_threads=$(( threads / 3 > 0 ? threads / 3 : 1 ))
flow_threads=$(( threads - function_threads > 0 ? threads - function_threads : 1 ))
mkdir -p build/ci
rm -f build/ci/*.status

# Runs one step into its log and leaves its result and seconds in build/ci/NAME.status.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed $(( SECONDS - start ))" > "build/ci/$name.status"
  else
    echo "FAILED $(( SECONDS - start ))" > "build/ci/$name.status"
  fi
}

start=$SECONDS

# SIGNOFF OPEN (every miss listed in signoff/pending) exits 0; a miss not listed exits 1.
# Coverage runs on every landing from RTL freeze on.
run_step function signoff run signoff/isoe.toml --only lock,design,bench,coverage,mutants \
  -j "$function_threads" --out build/ci/function &
function_pid=$!

check_db=build/flow/place_global.odb
run_step place make place-global THREADS="$flow_threads"
# The placed-design checks only read the placed database, so they run side by side. With -o,
# make leaves that database and its stamp alone, which the parallel calls would otherwise all
# rewrite.
for name in check-constraints check-constraints-damaged check-scan-enable check-scan-enable-damaged \
    check-floorplan check-floorplan-damaged; do
  run_step $name make -o $check_db $name THREADS="$flow_threads" CHECK_DB=$check_db &
done
run_step early signoff run signoff/isoe.toml --early $check_db -j "$flow_threads" --out build/ci/early &
wait

passed=0
failed=0
for name in function place check-constraints check-constraints-damaged check-scan-enable \
    check-scan-enable-damaged check-floorplan check-floorplan-damaged early; do
  if [ ! -f "build/ci/$name.status" ]; then
    echo "ci: $name FAILED (no result)"
    failed=$((failed + 1))
    continue
  fi
  read -r result seconds < "build/ci/$name.status"
  echo "ci: $name $result in $seconds s"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    tail -25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
done

grep -h '^SIGNOFF' build/ci/function.log build/ci/early.log 2>/dev/null || true
echo "$passed passed, $failed failed, $(( SECONDS - start )) s"
[ "$failed" -eq 0 ]
