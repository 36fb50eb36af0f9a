#!/usr/bin/env bash
# Scan shift through every chain of the placed netlist in poppy (tb/scan_shift_tb.sv)
# Usage: tools/scan_shift.sh [NETLIST [STITCH_LOG]]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-build/flow/hte_slice.place.v}
stitch_log=${2:-build/flow/logs/scan_stitch.log}
build=build/verify/scan
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

for input in "$netlist" "$stitch_log"; do
  if [ ! -s "$input" ]; then
    echo "scan shift check cannot run: $input is missing"
    exit 1
  fi
done

# chain lengths as the stitching reported them ("chain N: L flops")
lengths=$(sed -n 's/^chain \([0-9]\+\): \([0-9]\+\) flops$/+length\1=\2/p' "$stitch_log" | tr '\n' ' ')
echo "chains: $lengths"

files="$build/scan_shift.f"
{
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$macro.v"
  done
  echo "$netlist"
  echo tb/scan_shift_tb.sv
} > "$files"

log="$build/scan_shift.log"
poppy sim -f "$files" --top scan_shift_tb -nospecify --threads 2 $lengths > "$log" 2>&1
status=$?
grep -iE '^chain|^SCAN|error' "$log" | head -30
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
  echo "scan shift check failed, see $log"
  exit 1
fi
