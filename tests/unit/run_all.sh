#!/bin/bash
# Build and run the unit testbenches with Verilator

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=$root/build/unit
build_limit=${UNIT_BUILD_LIMIT:-3600}
run_limit=${UNIT_RUN_LIMIT:-900}

# Sources
# The package goes first, because every unit imports it.
rtl=("$root/rtl/isoe_pkg.sv")
for file in "$root"/rtl/*.sv; do
  if [ "$file" != "$root/rtl/isoe_pkg.sv" ]; then
    rtl+=("$file")
  fi
done
macros=("$root"/macros/*.v)

# Verdict
# Prints the reason for a failure, or nothing for a pass. The summary is the last line that
# Verilator did not write itself.
judge() {
  local log=$1
  local name=$2
  local line
  line=$(grep -m1 -E 'FAIL|^%(Error|Fatal)' "$log")
  if [ -n "$line" ]; then
    echo "$line"
    return
  fi
  line=$(grep -v -E '^- |^[[:space:]]*$' "$log" | tail -n 1)
  if [[ $line =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    if [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[2]}" -ne 0 ]; then
      echo "summary '$line'"
    fi
  elif [ "$line" != "TEST PASSED" ] && [ "$line" != "PASS $name" ]; then
    echo "no summary line, last line '$line'"
  fi
}

run_bench() {
  local file=$1
  local name
  name=$(basename "$file" .sv)
  local dir=$build_root/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # A bench that declares its own clock-gate model keeps it, so that the module is not declared twice.
  local sources=("${rtl[@]}" "${macros[@]}")
  if ! grep -q -E '^[[:space:]]*module[[:space:]]+ICGx1_ASAP7_75t_L\b' "$file"; then
    sources+=("$root/tests/unit/icg_model.v")
  fi
  sources+=("$file")

  local start=$SECONDS
  timeout "$build_limit" verilator --binary --timing -j "${UNIT_BUILD_JOBS:-2}" --timescale 1ns/1ps -Wno-fatal -I"$root/tests/unit" \
    --top-module "$name" -Mdir "$dir/obj" "${sources[@]}" > "$dir/build.log" 2>&1
  local status=$?
  local built=$((SECONDS - start))
  if [ $status -eq 124 ]; then
    echo "FAIL $name: build timed out after $build_limit s, see ${dir#$root/}/build.log"
    return 1
  elif [ $status -ne 0 ] || [ ! -x "$dir/obj/V$name" ]; then
    echo "FAIL $name: build failed (exit $status): $(grep -m1 '^%Error' "$dir/build.log")"
    return 1
  fi
  local warnings
  warnings=$(grep -c '^%Warning' "$dir/build.log")

  start=$SECONDS
  (cd "$dir" && timeout "$run_limit" "./obj/V$name") > "$dir/run.log" 2>&1
  status=$?
  local ran=$((SECONDS - start))
  local reason
  if [ $status -eq 124 ]; then
    reason="run timed out after $run_limit s"
  elif [ $status -ne 0 ]; then
    reason="exit $status, last line '$(tail -n 1 "$dir/run.log")'"
  else
    reason=$(judge "$dir/run.log" "$name")
  fi
  if [ -n "$reason" ]; then
    echo "FAIL $name: $reason, see ${dir#$root/}/run.log"
    return 1
  fi
  local summary
  summary=$(grep -v -E '^- |^[[:space:]]*$' "$dir/run.log" | tail -n 1)
  if [ "$summary" = "PASS $name" ]; then
    summary=
  else
    summary=": $summary"
  fi
  echo "PASS $name$summary (build $built s with $warnings warnings, run $ran s)"
}

run_benches() {
  local passed=0
  local failed=0
  local file
  for file in "$@"; do
    if run_bench "$file"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ] && [ $passed -gt 0 ]
}

# Broken benches
# With --broken the script runs one bench for each way that a bench can fail, and passes only
# when every one of them is reported failed.
if [ "${1:-}" = "--broken" ]; then
  broken=$build_root/broken
  rm -rf "$broken"
  mkdir -p "$broken"
  cat > "$broken/broken_exit_tb.sv" <<'EOF'
module broken_exit_tb;
  initial begin
    $display("1 passed, 0 failed");
    $fatal(1, "stopped");
  end
endmodule
EOF
  cat > "$broken/broken_fail_line_tb.sv" <<'EOF'
module broken_fail_line_tb;
  initial begin
    $display("FAIL cycle 12: wrong beat");
    $display("TEST PASSED");
    $finish;
  end
endmodule
EOF
  cat > "$broken/broken_count_tb.sv" <<'EOF'
module broken_count_tb;
  initial begin
    $display("4 passed, 1 failed");
    $finish;
  end
endmodule
EOF
  cat > "$broken/broken_silent_tb.sv" <<'EOF'
module broken_silent_tb;
  initial begin
    $display("done");
    $finish;
  end
endmodule
EOF
  cat > "$broken/broken_hang_tb.sv" <<'EOF'
module broken_hang_tb;
  initial forever #1;
endmodule
EOF
  cat > "$broken/broken_syntax_tb.sv" <<'EOF'
module broken_syntax_tb;
  initial $display("TEST PASSED")
endmodule
EOF
  run_limit=20
  build_root=$broken
  output=$(run_benches "$broken"/*_tb.sv)
  echo "$output"
  expected="0 passed, $(ls "$broken"/*_tb.sv | wc -l) failed"
  if [ "$(tail -n 1 <<< "$output")" != "$expected" ]; then
    echo "run_all: a broken bench was not reported failed"
    exit 1
  fi
  echo "run_all: every broken bench was reported failed, as expected"
  exit 0
fi

# Unit benches, all of them or those named on the command line
if [ $# -gt 0 ]; then
  benches=("$@")
else
  benches=("$root"/tests/unit/*_tb.sv)
fi
if [ ! -e "${benches[0]}" ]; then
  echo "FAIL no unit testbench found"
  echo "0 passed, 1 failed"
  exit 1
fi
run_benches "${benches[@]}"
