#!/bin/bash
# Data-Out header rate of the top-level testbench at one, two and three builders
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
build_root=build/bench-builders
run_limit=${BUILDERS_RUN_LIMIT:-300}

# Each build takes a copy of the top with the builder count as its default, and the run names the
# count in +builders, so the bench stays as the signoff command builds it. The build follows that
# bench build, with the unit benches' clock-gate model. The package goes first, because every
# module imports it.
passed=0
failed=0
for builders in 1 2 3; do
  dir=$build_root/builders$builders
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "s/^  parameter int BUILDERS = [0-9]*$/  parameter int BUILDERS = $builders/" rtl/isoe.sv > "$dir/isoe.sv"
  if ! grep -q "^  parameter int BUILDERS = $builders$" "$dir/isoe.sv"; then
    echo "FAIL BUILDERS=$builders: no BUILDERS default found in rtl/isoe.sv"
    failed=$((failed + 1))
    continue
  fi
  rtl=(rtl/isoe_pkg.sv "$dir/isoe.sv")
  for file in rtl/*.sv; do
    if [ "$file" != rtl/isoe_pkg.sv ] && [ "$file" != rtl/isoe.sv ]; then
      rtl+=("$file")
    fi
  done
  start=$SECONDS
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module isoe_tb \
    -Mdir "$dir/obj" -o bench "${rtl[@]}" macros/*.v tests/unit/icg_model.v \
    tb/isoe_model.sv tb/isoe_target.sv tb/isoe_tb.sv > "$dir/build.log" 2>&1
  status=$?
  built=$((SECONDS - start))
  if [ $status -ne 0 ] || [ ! -x "$dir/obj/bench" ]; then
    echo "FAIL BUILDERS=$builders: build failed (exit $status): $(grep -m1 '^%Error' "$dir/build.log"), see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi

  start=$SECONDS
  timeout "$run_limit" "$dir/obj/bench" +test=r2t_rate +builders="$builders" +period_ns=0.943 > "$dir/run.log" 2>&1
  status=$?
  ran=$((SECONDS - start))
  grep -E '^[0-9]+: BUILDERS = .*, bar ' "$dir/run.log" | sed 's/^/  /'

  # Verdict: BENCH PASS as the last line that Verilator did not write, and no BENCH FAIL
  last=$(grep -v -E '^- |^[[:space:]]*$' "$dir/run.log" | tail -n 1)
  if [ $status -eq 124 ]; then
    reason="run timed out after $run_limit s"
  elif grep -q 'BENCH FAIL' "$dir/run.log"; then
    reason=$(grep -m1 'BENCH FAIL' "$dir/run.log")
  elif [ $status -ne 0 ]; then
    reason="exit $status, last line '$last'"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="no BENCH PASS, last line '$last'"
  else
    reason=
  fi
  if [ -n "$reason" ]; then
    echo "FAIL BUILDERS=$builders: $reason, see $dir/run.log"
    failed=$((failed + 1))
  else
    echo "PASS BUILDERS=$builders (build $built s, run $ran s)"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
