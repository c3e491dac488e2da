#!/bin/bash
# Four-state reset simulation of the isoe RTL in Icarus Verilog

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/reset
mkdir -p "$build"

# With --broken the testbench forces tcp_flush unknown after the first release, and the run
# passes only when the check reports it.
broken=0
defines=()
if [ "${1:-}" = "--broken" ]; then
  broken=1
  defines=(-DRESET_CHECK_BROKEN)
  shift
fi

# Design files, rtl/*.sv unless others are named
if [ $# -gt 0 ]; then
  design=("$@")
else
  design=("$root/rtl/isoe_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    if [ "$file" != "$root/rtl/isoe_pkg.sv" ]; then
      design+=("$file")
    fi
  done
fi

# Compile
# Icarus prints "sorry: constant selects in always_* processes" where it makes a process
# sensitive to a whole vector. That only costs run time, so these lines are counted, not shown.
iverilog -g2012 -o "$build/isoe_reset_tb.vvp" -s isoe_reset_tb "${defines[@]}" \
  "${design[@]}" "$root"/macros/*.v "$root/tests/unit/icg_model.v" \
  "$root/tests/reset/isoe_reset_tb.sv" > "$build/compile.log" 2>&1
status=$?
sensitivity=$(grep -c 'constant selects in always_' "$build/compile.log")
if [ $status -ne 0 ]; then
  echo "reset_check: FAIL Icarus refused the design (exit $status):"
  grep -v 'constant selects in always_' "$build/compile.log" | sed 's/^/  /'
  exit 1
fi
echo "reset_check: compiled, $sensitivity whole-vector sensitivity notes in build/reset/compile.log"

# Simulate
timeout 600 vvp -n "$build/isoe_reset_tb.vvp" > "$build/run.log" 2>&1
status=$?
grep '^FAIL' "$build/run.log"
last=$(grep -v -e '^[[:space:]]*$' -e ': \$finish called at' "$build/run.log" | tail -n 1)
if [ $status -eq 124 ]; then
  verdict="FAIL simulation timed out after 600 s"
elif [ $status -ne 0 ]; then
  verdict="FAIL vvp exit $status, last line '$last'"
elif grep -q '^FAIL' "$build/run.log"; then
  verdict="FAIL control outputs unknown, active during reset or changed between clock edges"
elif [[ $last != "PASS isoe_reset_tb:"* ]]; then
  verdict="FAIL no summary line, last line '$last'"
else
  verdict="PASS ${last#PASS isoe_reset_tb: }"
fi
echo "reset_check: $verdict"

if [ $broken -eq 1 ]; then
  if grep -q '^FAIL both resets released: tcp_flush is x' "$build/run.log"; then
    echo "reset_check: the broken run was reported failed, as expected"
    exit 0
  fi
  echo "reset_check: the broken run was not reported as expected"
  exit 1
fi
[[ $verdict == PASS* ]]
