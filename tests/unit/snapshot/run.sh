#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit_snapshot}
mkdir -p "$build"

passed=0
failed=0

# the snapshot registers loading on complete again, in a copy of the RTL
rm -rf "$build/before"
mkdir -p "$build/before"
cp -r "$repo/rtl" "$build/before/rtl"
if ! patch -s -p1 -d "$build/before" < "$here/load_on_complete.patch"; then
  echo "FAIL before: patch does not apply"
  exit 1
fi

# the tile's results taken from the snapshots after a stale acknowledge too
rm -rf "$build/stale_results"
mkdir -p "$build/stale_results"
cp -r "$repo/rtl" "$build/stale_results/rtl"
if ! patch -s -p1 -d "$build/stale_results" < "$here/stale_results.patch"; then
  echo "FAIL stale_results: patch does not apply"
  exit 1
fi

# name, RTL folder
build_bench() {
  local name=$1
  local rtl=$2
  local list=$build/$name.f
  : > "$list"
  for module in mle_pkg mle_sync mle_reset_sync mle_handshake_ring mle_handshake_compute \
    mle_tile_validate mle_clock_gate mle_latch mle_tile_settings mle_ring_node \
    mle_feeder_regs mle_top_collector_regs; do
    echo "$rtl/$module.sv" >> "$list"
  done
  echo "$repo/tb/sg13g2_slgcp_1.sv" >> "$list"
  echo "$repo/tests/models/sg13g2_dlhrq_1.sv" >> "$list"
  verilator --binary --timing --assert -j 4 -sv --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_snapshot_hold -Mdir "$build/obj_$name" \
    -f "$list" "$here/tb_snapshot_hold.sv" > "$build/$name.build.log" 2>&1
}

# build, unit, pass or fail
run_unit() {
  local name=$1
  local unit=$2
  local expect=$3
  local log=$build/$name.$unit.log
  local status
  timeout 300 "$build/obj_$name/Vtb_snapshot_hold" +unit="$unit" +verilator+error+limit+100 > "$log" 2>&1
  status=$?
  local summary
  summary=$(grep -E "^$unit: " "$log" | tail -1)
  if [ "$expect" = pass ] && [ $status -eq 0 ] && [ -n "$summary" ] && ! grep -q "%Error" "$log"; then
    echo "PASS $name $unit: $summary"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q "Assertion failed in tb_snapshot_hold.snapshot_stable" "$log"; then
    echo "PASS $name $unit: assertion fired as expected, ${summary:-$(grep -m1 'Assertion failed' "$log")}"
    passed=$((passed + 1))
  elif [ "$expect" = uncopied ] && [ $status -ne 0 ] && grep -q "the apply reads done without a copy" "$log"; then
    echo "PASS $name $unit: failed as expected on an apply that reads done without a copy"
    passed=$((passed + 1))
  else
    echo "FAIL $name $unit: exit $status, see $log"
    failed=$((failed + 1))
  fi
}

for name in rtl before stale_results; do
  units="tile feeder collector"
  case $name in
    rtl) rtl=$repo/rtl; expect=pass ;;
    before) rtl=$build/before/rtl; expect=fail ;;
    *) rtl=$build/stale_results/rtl; expect=uncopied; units=tile ;;
  esac
  if ! build_bench $name "$rtl"; then
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    continue
  fi
  for unit in $units; do
    run_unit $name $unit $expect
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
