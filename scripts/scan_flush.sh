#!/bin/bash
# Scan shift simulation through every chain of the isoe gate-level netlist

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

# Arguments
# With --broken cut the check runs on a copy of the netlist with chain 5 cut, and with --broken
# swap on one where a flop of chain 3 and one of chain 12 exchange their scan inputs. Such a run
# passes only when the copy fails. Icarus is the default simulator because it is four-state, so
# an undriven or doubly driven chain net shows as unknown. Verilator resolves both to a value.
netlist=
report=$root/build/flow/scan_chains.txt
simulator=icarus
damage=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --broken) damage=$2; shift 2 ;;
    *) echo "scan_flush: FAIL unknown argument $1"; exit 1 ;;
  esac
done
if [ -z "$netlist" ]; then
  echo "scan_flush: FAIL no netlist given (--netlist FILE)"
  exit 1
fi
case $simulator in
  verilator | icarus) ;;
  *) echo "scan_flush: FAIL unknown simulator $simulator"; exit 1 ;;
esac
case $damage in
  "" | cut | swap) ;;
  *) echo "scan_flush: FAIL --broken takes cut or swap"; exit 1 ;;
esac

build=$root/build/scan
run=$build/${damage:-run}
rm -rf "$run"
mkdir -p "$build/models" "$run"

# Cell models
# Yosys turns the function, ff and latch groups of the LVT and SLVT Liberty files into
# Verilog. It skips the clock gates, whose behaviour is a state table, so their models are
# written from that table by scan_chains.py.
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
{
  for flavour in LVT SLVT; do
    echo "read_liberty -ignore_miss_func $library/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib"
    for group in AO INVBUF OA SIMPLE; do
      echo "read_liberty -ignore_miss_func $(ls "$library"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib.gz | head -n 1)"
    done
  done
  echo "write_verilog -noattr $build/models/cells.v"
} > "$build/models/cells.ys"
if ! yosys -q -l "$build/models/cells.log" "$build/models/cells.ys" > /dev/null 2>&1; then
  echo "scan_flush: FAIL cell models, see build/scan/models/cells.log"
  tail -n 5 "$build/models/cells.log"
  exit 1
fi
if ! python3 "$root/tests/scan/scan_chains.py" icg --output "$build/models/icg.v" \
  "$library/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib" "$library/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib"; then
  exit 1
fi

# Chains and stimulus
prepare=(--netlist "$netlist" --report "$report" --output "$run")
if [ -n "$damage" ]; then
  prepare+=(--damage "$damage")
fi
if ! python3 "$root/tests/scan/scan_chains.py" prepare "${prepare[@]}"; then
  exit 1
fi
simulated=$(cat "$run/netlist.txt")
cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$run/plan.json")
sources=("$build/models/cells.v" "$build/models/icg.v" "$run/physical.v" "$root"/macros/*.v \
  "$simulated" "$root/tests/scan/isoe_scan_tb.sv")

# Simulation
start=$SECONDS
if [ "$simulator" = verilator ]; then
  timeout 3600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module isoe_scan_tb -Mdir "$run/obj" "${sources[@]}" > "$run/build.log" 2>&1
  status=$?
  command=("./obj/Visoe_scan_tb" "+cycles=$cycles")
else
  timeout 3600 iverilog -g2012 -o "$run/isoe_scan_tb.vvp" -s isoe_scan_tb "${sources[@]}" \
    > "$run/build.log" 2>&1
  status=$?
  command=(vvp -n isoe_scan_tb.vvp "+cycles=$cycles")
fi
if [ $status -ne 0 ]; then
  echo "scan_flush: FAIL $simulator build (exit $status), see ${run#$root/}/build.log"
  grep -m 5 -i 'error' "$run/build.log"
  exit 1
fi
built=$((SECONDS - start))
start=$SECONDS
(cd "$run" && timeout 3600 "${command[@]}") > "$run/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^isoe_scan_tb: ' "$run/sim.log"; then
  echo "scan_flush: FAIL simulation (exit $status), see ${run#$root/}/sim.log"
  tail -n 5 "$run/sim.log"
  exit 1
fi
echo "scan_flush: $simulator build $built s, shift $((SECONDS - start)) s"

# Verdict
python3 "$root/tests/scan/scan_chains.py" judge --output "$run" | tee "$run/verdict.log"
status=${PIPESTATUS[0]}
if [ -n "$damage" ]; then
  if [ $status -ne 0 ] && grep -q '^FAIL chain' "$run/verdict.log"; then
    echo "scan_flush: the damaged netlist ($damage) was reported failed, as expected"
    exit 0
  fi
  echo "scan_flush: the damaged netlist ($damage) was not reported failed"
  exit 1
fi
exit $status
