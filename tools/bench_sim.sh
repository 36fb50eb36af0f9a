#!/usr/bin/env bash
# The top-level testbench in poppy, four-state, one run per test
# Usage: tools/bench_sim.sh [SEED [TEST ...]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/bench
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${1:-1}
shift $(( $# > 0 ? 1 : 0 ))
tests=(workload stalls reset_clk reset_ring commits limits tiles lanestall noise sparse ring)
if [ $# -gt 0 ]; then
  tests=("$@")
fi
mkdir -p "$build"

files="$build/bench.f"
{
  echo rtl/hte_pkg.sv
  ls rtl/*.sv | grep -v '/hte_pkg\.sv$'
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$macro.v"
  done
  echo tb/cells/sg13g2_slgcp_1.sv
  echo tb/hte_slice_tb.sv
} > "$files"

failed=0
for test in "${tests[@]}"; do
  log="$build/$test.4state.log"
  # poppy prints a failed assertion and goes on, then exits 1 at the end
  poppy sim -f "$files" --top hte_slice_tb --seed "$seed" --threads 2 +notimingchecks +test="$test" +seed="$seed" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "$test pass"
  else
    echo "$test FAIL $(grep -m 1 -E '^ERROR|rror' "$log")"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
