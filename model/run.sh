#!/usr/bin/env bash
# Build and check the Murphi models with Rumur
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"

threads=4
time_limit=300

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root"/model/*.m)
fi

if [ ${#models[@]} -eq 0 ] || [ ! -e "${models[0]}" ]; then
  echo "model: no models found" >&2
  exit 1
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not installed" >&2
    exit 1
  fi
done

failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$out/$name.log"

  if [ ! -f "$model" ]; then
    echo "$name: FAIL (no such file $model)"
    failed=1
    continue
  fi

  if ! rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: FAIL (rumur, see $out/$name.rumur.log)"
    failed=1
    continue
  fi

  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    echo "$name: FAIL (cc, see $out/$name.cc.log)"
    failed=1
    continue
  fi

  # The verifier exits non-zero on a violated property, an assertion or a deadlock.
  status=0
  start=$(date +%s)
  timeout "$time_limit" "$out/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | cut -d' ' -f1 || true)
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL (time-out after ${time_limit} s, see $log)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    reason=$(awk '/error trace for/ {found = 1; next} found && NF {sub(/^[[:space:]]+/, ""); print; exit}' "$log")
    echo "$name: FAIL (exit $status: ${reason:-no result line}, see $log)"
    failed=1
  else
    echo "$name: PASS ($states states, ${seconds} s, $threads threads)"
  fi
done

exit "$failed"
