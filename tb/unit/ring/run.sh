#!/bin/sh
# Build and run the ring unit test at three clock ratios
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RING_BUILD:-$root/build/ring/sim}
mkdir -p "$build"

verilator --lint-only -Wall --top-module hte_ring \
  "$root/rtl/hte_sync.sv" "$root/rtl/hte_ring.sv" 2> "$build/lint.log" || {
  cat "$build/lint.log"
  exit 1
}

verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique \
  -Wno-ZERODLY --top-module tb_ring -Mdir "$build/obj" -o tb_ring \
  "$root/rtl/hte_sync.sv" "$root/rtl/hte_reset_sync.sv" "$root/rtl/hte_ring.sv" \
  "$root/tb/unit/ring/tb_ring.sv" > "$build/build.log"

# clk ps, ring_clk ps, seed: the slice's clocks, a slow clk and a fast clk against a slow ring
passed=0
failed=0
for run in "8695 25000 1" "8695 25000 7" "31000 25000 2" "6000 45000 3"; do
  set -- $run
  log=$build/run_$1_$2_$3.log
  if "$build/obj/tb_ring" +clk_ps=$1 +ring_ps=$2 +seed=$3 +verilator+seed+$3 \
      +verilator+rand+reset+2 > "$log" 2>&1; then
    passed=$((passed + 1))
    grep -E "reset sweep:|frames checked" "$log"
  else
    failed=$((failed + 1))
    grep -m 20 -E "ERROR|FAILED|fatal|Error" "$log" || tail -n 20 "$log"
    echo "run $1 $2 $3 failed, see $log"
  fi
done

echo "ring: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
