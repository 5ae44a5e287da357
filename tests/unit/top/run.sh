#!/bin/sh
# usage: SIM="simulator command" run.sh [TEST ..], or run.sh --verilator [TEST ..]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mode=sim
if [ "${1:-}" = "--verilator" ]; then
  mode=verilator
  shift
fi
tests=${*:-credits order burst link pause reset ring_reset registers}

mkdir -p "$build"
files=$build/files.f
{
  if [ -n "${RTL_FILES:-}" ]; then
    for file in $RTL_FILES; do
      echo "$file"
    done
  else
    echo "$root/rtl/mle_pkg.sv"
    for file in "$root"/rtl/*.sv; do
      [ "$file" = "$root/rtl/mle_pkg.sv" ] || echo "$file"
    done
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
  fi
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$here/tb_top.sv"
} > "$files"

if [ $mode = verilator ]; then
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -f "$files" --top-module tb_top -Mdir "$build/verilator" -o tb_top \
    > "$build/verilator.log" 2>&1 || { tail -20 "$build/verilator.log"; exit 1; }
fi

failed=0
for test in $tests; do
  log=$build/$test.log
  status=0
  if [ $mode = verilator ]; then
    "$build/verilator/tb_top" +test="$test" > "$log" 2>&1 || status=$?
  else
    ${SIM:?set SIM to the simulator command} -DFUNCTIONAL -f "$files" --top tb_top +test="$test" > "$log" 2>&1 || status=$?
  fi
  if [ $status -eq 0 ] && grep -q "TEST PASSED" "$log"; then
    echo "pass  $test"
  else
    echo "FAIL  $test (see $log)"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ]
