#!/bin/sh
# Build and run the isoe_crc32c unit testbench with Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/crc"
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module isoe_crc32c_tb -Mdir "$build/obj" \
  "$root/rtl/isoe_pkg.sv" "$root/rtl/isoe_crc32c.sv" "$root/tests/unit/isoe_crc32c_tb.sv" \
  > "$build/verilator.log"
"$build/obj/Visoe_crc32c_tb"
