#!/usr/bin/env bash
# each argument holds the plusargs of one run ("+seed=2 +windows=24"), and
# every run is made on both builds.
set -u
cd "$(dirname "$0")/../.."

if [ $# -eq 0 ]; then
  echo "FAIL snapshot: no run given"
  exit 1
fi

build=build/snapshot
mkdir -p "$build"

# sources
python3 -c '
import json
for name in json.load(open("designs/mle_tile.json"))["files"]:
    print(name)' > "$build/files.f" || exit 1
{
  echo tb/sg13g2_slgcp_1.sv
  echo tests/models/sg13g2_dlhrq_1.sv
  echo tests/snapshot/mle_snapshot_tb.sv
} >> "$build/files.f"

# name, extra compiler options
build_bench() {
  local name=$1
  shift
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module mle_snapshot_tb --Mdir "$build/$name" -o mle_snapshot_tb "$@" \
    -f "$build/files.f" > "$build/$name.build.log" 2>&1
}

# build, run name, then plusargs; the simulator's own report follows the last
# BENCH line
run_bench() {
  local name=$1
  local log=$build/$2.log
  shift 2
  local verdict
  timeout 120 "$build/$name/mle_snapshot_tb" "$@" +period_ns=6.45 > "$log" 2>&1
  local status=$?
  verdict=$(grep '^BENCH ' "$log" | tail -n 1)
  grep -E '^[0-9]+ refreshes' "$log"
  echo "$name $*: ${verdict:-no verdict, exit $status}"
  [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE '%Error|BENCH FAIL|Assertion failed' "$log"
}

failed=0

if ! build_bench snapshot; then
  echo "FAIL snapshot: build, see $build/snapshot.build.log"
  exit 1
fi
for plusargs in "$@"; do
  run=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  start=$EPOCHREALTIME
  if run_bench snapshot "snapshot.$run" $plusargs; then
    echo "PASS snapshot $run in $(awk -v now="$EPOCHREALTIME" -v start="$start" 'BEGIN { printf "%.1f s", now - start }')"
  else
    echo "FAIL snapshot $run, see $build/snapshot.$run.log"
    failed=1
  fi
done

# the same bench expecting the count at the request's fall must fail on the
# design with mismatched counts, or the timed samples tell nothing apart
if ! build_bench late_model -DLATE_SNAPSHOT_MODEL; then
  echo "FAIL late_model: build, see $build/late_model.build.log"
  exit 1
fi
for plusargs in "$@"; do
  run=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$build/late_model.$run.log
  if run_bench late_model "late_model.$run" $plusargs; then
    echo "FAIL late_model $run: a snapshot taken at the request's fall was not told apart"
    failed=1
  elif ! grep -q 'MISMATCH' "$log"; then
    echo "FAIL late_model $run: failed without a mismatched count, see $log"
    failed=1
  else
    echo "PASS late_model $run failed with $(grep -c 'MISMATCH' "$log") mismatched counts"
  fi
done

[ $failed -eq 0 ]
