#!/usr/bin/env bash
# Build the top-level testbench once in Verilator and run its tests.
# Usage: tb/run_bench.sh [TEST ...]   (default: every test below)
# BENCH_RTL names another RTL folder, BENCH_BUILD the build folder.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
rtl_dir=${BENCH_RTL:-rtl}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# each entry is one run's plusargs after +test=
runs=(
  "workload"
  "stalls +seed=1"
  "reset_clk"
  "reset_ring"
  "commits"
  "limits"
  "tiles"
  "lanestall"
  "noise"
  "sparse"
  "ring"
  "estimate"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# build
mkdir -p "$build"
rtl=("$rtl_dir/hte_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v '/hte_pkg\.sv$'))
verilator --binary --timing -j 2 -Wno-fatal --top-module hte_slice_tb \
  -Mdir "$build/obj" -o hte_slice_tb \
  "${rtl[@]}" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/cells/sg13g2_slgcp_1.sv \
  tb/hte_slice_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 2
fi

# runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  set -- $run
  test=$1
  shift
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/hte_slice_tb" +test="$test" "$@" +verilator+quiet +period_ns=8.695 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %-5s %6.1f s  %s\n' "$test" "$result" "$seconds" "$(grep -m 1 -E '^ERROR' "$log")"
  grep '^FIGURE' "$log"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.1f s, %d failed\n' "$total" "$failed"

[ "$failed" -eq 0 ]
