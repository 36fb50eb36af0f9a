#!/bin/sh
# Build and run the ring unit test at three clock ratios, and with one and three lanes
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RING_BUILD:-$root/build/ring/sim}
mkdir -p "$build"

# RING_RTL replaces the ring interface, to run the test against a modified copy.
ring=${RING_RTL:-$root/rtl/hte_ring.sv}

for lanes in 1 2 3; do
  verilator --lint-only -Wall -GLANES=$lanes --top-module hte_ring \
    "$root/rtl/hte_sync.sv" "$ring" 2> "$build/lint_$lanes.log" || {
    cat "$build/lint_$lanes.log"
    exit 1
  }

  # The generated functions are kept whole, because split ones lost a fork's
  # join variable in the test sequence (Verilator 5.046, a C++ compile error).
  verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique \
    --output-split-cfuncs 0 -Wno-ZERODLY -GLANES=$lanes --top-module tb_ring \
    -Mdir "$build/obj_$lanes" -o tb_ring \
    "$root/rtl/hte_sync.sv" "$root/rtl/hte_reset_sync.sv" "$ring" \
    "$root/tb/unit/ring/tb_ring.sv" > "$build/build_$lanes.log" 2>&1 || {
    tail -n 30 "$build/build_$lanes.log"
    exit 1
  }
done

# lanes, clk ps, ring_clk ps, seed: the slice's clocks, a slow clk and a fast clk against a
# slow ring, and one and three lanes
passed=0
failed=0
for run in "2 8695 25000 1" "2 8695 25000 5" "2 8695 25000 6" "2 8695 25000 7" "2 31000 25000 2" "2 6000 45000 3" \
    "3 8695 25000 4" "3 6000 45000 8" "1 8695 25000 9"; do
  set -- $run
  log=$build/run_$1_$2_$3_$4.log
  if "$build/obj_$1/tb_ring" +clk_ps=$2 +ring_ps=$3 +seed=$4 +verilator+seed+$4 \
      +verilator+rand+reset+2 > "$log" 2>&1; then
    passed=$((passed + 1))
    grep -E "reset sweep:|frames checked" "$log" | sed "s/^/lanes $1: /"
  else
    failed=$((failed + 1))
    grep -m 20 -E "ERROR|FAILED|fatal|Error" "$log" || tail -n 20 "$log"
    echo "run $1 $2 $3 $4 failed, see $log"
  fi
done

echo "ring: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
