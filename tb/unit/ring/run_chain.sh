#!/bin/sh
# Build and run the two-slice ring test at four clock ratios
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${RING_CHAIN_BUILD:-$root/build/ring/chain}
mkdir -p "$build"

# RING_CHAIN_RTL replaces the ring interface, to run the test against a modified copy.
ring=${RING_CHAIN_RTL:-$root/rtl/hte_ring.sv}

verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique \
  -Wno-ZERODLY --top-module tb_ring_chain -Mdir "$build/obj" -o tb_ring_chain \
  "$root/rtl/hte_sync.sv" "$root/rtl/hte_reset_sync.sv" "$ring" \
  "$root/tb/unit/ring/tb_ring_chain.sv" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  exit 1
}

# clk of slice 1, clk of slice 2, ring_clk (all ps), seed
passed=0
failed=0
for run in "8695 8695 25000 1" "8695 31000 25000 2" "6000 9000 45000 3" "31000 6000 25000 4"; do
  set -- $run
  log=$build/run_$1_$2_$3_$4.log
  if "$build/obj/tb_ring_chain" +clk1_ps=$1 +clk2_ps=$2 +ring_ps=$3 +seed=$4 \
      +verilator+seed+$4 +verilator+rand+reset+2 > "$log" 2>&1; then
    passed=$((passed + 1))
    grep "^chain:" "$log"
  else
    failed=$((failed + 1))
    grep -m 20 -E "ERROR|fatal|Error" "$log" || tail -n 20 "$log"
    grep "^chain:" "$log" || true
    echo "run $1 $2 $3 $4 failed, see $log"
  fi
done

echo "ring chain: $passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
  exit 1
fi
