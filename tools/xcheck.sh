#!/usr/bin/env bash
# Four-state check of hte_slice from reset in poppy (tb/xcheck_tb.sv)
# Usage: tools/xcheck.sh [SEED]; XCHECK_SOURCES names the folder that holds rtl/ and tb/ (default .)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${XCHECK_BUILD:-build/bench}
sources=${XCHECK_SOURCES:-.}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

files="$build/xcheck.f"
{
  echo "$sources/rtl/hte_pkg.sv"
  ls "$sources"/rtl/*.sv | grep -v '/hte_pkg\.sv$'
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$macro.v"
  done
  echo "$sources/tb/cells/sg13g2_slgcp_1.sv"
  echo "$sources/tb/xcheck_tb.sv"
} > "$files"

poppy sim -f "$files" --top xcheck_tb --seed "${1:-1}" --threads 2 +notimingchecks > "$build/xcheck.log" 2>&1
status=$?
grep -E 'XCHECK|rror' "$build/xcheck.log" | head -20
if [ $status -ne 0 ] || ! grep -q 'XCHECK PASS' "$build/xcheck.log"; then
  echo "four-state check failed, see $build/xcheck.log"
  exit 1
fi
