#!/usr/bin/env bash
# Four-state simulation of the top from reset with idle inputs.
# XCHECK_RTL replaces the design's sources, so that a changed copy can be run.
set -u
cd "$(dirname "$0")/../.."

build=${XCHECK_BUILD:-build/checks/xcheck}
simulator=${FOUR_STATE_SIM:-tools/four_state_sim.sh}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl=${XCHECK_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("designs/mle_top.json"))["files"]))')}
{
  echo "-DFUNCTIONAL"
  printf '%s\n' $rtl
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo tb/sg13g2_slgcp_1.sv
  echo tests/models/sg13g2_dlhrq_1.sv
  echo tests/xcheck/xcheck_tb.sv
} > "$build/files.f"

log=$build/xcheck.log
"$simulator" "$build/files.f" xcheck_tb "$build/cache" > "$log" 2>&1
status=$?
grep -E '^XCHECK |^xcheck_' "$log"
grep -m 5 -A 1 '^ERROR' "$log"
if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
  exit 0
fi
if grep -q '^xcheck_unknown_controls' "$log"; then
  exit 1
fi
tail -n 20 "$log"
echo "xcheck: the simulation did not finish ($log)"
exit 2
