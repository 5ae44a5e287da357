#!/usr/bin/env bash
# BENCH_RTL replaces the design's sources, and BENCH_ONLY=verilator or BENCH_ONLY=four-state runs one simulator.
# The runs are the thirteen of tb/runs.txt: the top design's twelve and the run that sign-off makes as an
# extra bench.
set -u
cd "$(dirname "$0")/.."

root=$PWD
build=$root/build/bench
logs=$build/logs
period_ns=6.45
four_state_hook=$(realpath -m "${BENCH_FOUR_STATE_HOOK:-tools/bench_sim.sh}")
only=${BENCH_ONLY:-both}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$logs"

# sources
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=$BENCH_RTL
else
  rtl=$(python3 -c '
import json
files = []
for design in ("designs/mle_tile.json", "designs/mle_top.json"):
    for name in json.load(open(design))["files"]:
        if name not in files:
            files.append(name)
print(" ".join(files))')
fi
{
  echo "-DFUNCTIONAL"
  for file in $rtl; do
    case $file in
      /*) echo "$file" ;;
      *) echo "$root/$file" ;;
    esac
  done
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$root/tb/sg13g2_slgcp_1.sv"
  echo "$root/tests/models/sg13g2_dlhrq_1.sv"
  echo "$root/tb/mle_tb_pkg.sv"
  echo "$root/tb/mle_tb.sv"
} > "$build/files.f"

mapfile -t runs < <(grep -v '^[[:space:]]*$' tb/runs.txt)
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no run in tb/runs.txt"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=0
failed=0

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# a run passes when its last BENCH line is BENCH PASS and nothing reported a failure
judge() {
  local log=$1 status=$2
  [ "$status" -eq 0 ] || return 1
  grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$log" && return 1
  [ "$(grep '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ]
}

report() {
  local simulator=$1 name=$2 log=$3 status=$4 seconds=$5 figures
  figures=$(grep '^FIGURE ' "$log" | awk '{printf " %s=%s", $2, $3}')
  if judge "$log" "$status"; then
    passed=$((passed + 1))
    printf '%-10s %-28s PASS %7.1f s%s\n' "$simulator" "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-10s %-28s FAIL %7.1f s%s  (%s)\n' "$simulator" "$name" "$seconds" "$figures" "$log"
    grep -m 3 '^ERROR\|%Error' "$log" | sed 's/^/    /'
  fi
}

elapsed() {
  awk -v now="$EPOCHREALTIME" -v start="$1" 'BEGIN { print now - start }'
}

# Verilator, built as the sign-off command builds the bench
if [ "$only" != four-state ]; then
  start=$EPOCHREALTIME
  if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --x-initial unique --x-assign unique --top-module mle_tb --Mdir "$build/verilator" -o mle_tb -f "$build/files.f" > "$logs/verilator_build.log" 2>&1; then
    printf 'verilator build %.1f s\n' "$(elapsed "$start")"
    total=$EPOCHREALTIME
    for plusargs in "${runs[@]}"; do
      name=$(run_name "$plusargs")
      log=$logs/verilator_${name//[=,]/_}.log
      start=$EPOCHREALTIME
      # shellcheck disable=SC2086
      (timeout 600 "$build/verilator/mle_tb" $plusargs +period_ns=$period_ns) > "$log" 2>&1
      report verilator "$name" "$log" $? "$(elapsed "$start")"
    done
    printf 'verilator runs %.1f s together\n' "$(elapsed "$total")"
  else
    grep -m 5 '%Error' "$logs/verilator_build.log"
    for plusargs in "${runs[@]}"; do
      failed=$((failed + 1))
      printf '%-10s %-28s FAIL  not built (%s)\n' verilator "$(run_name "$plusargs")" "$logs/verilator_build.log"
    done
  fi
fi

# four-state simulator, through its hook in tools/
if [ "$only" != verilator ]; then
  total=$EPOCHREALTIME
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    log=$logs/four_state_${name//[=,]/_}.log
    start=$EPOCHREALTIME
    if [ -x "$four_state_hook" ]; then
      # shellcheck disable=SC2086
      (timeout 1800 "$four_state_hook" "$build/files.f" "$build/four_state_cache" $plusargs \
        +period_ns=$period_ns) > "$log" 2>&1
      status=$?
    else
      echo "no simulator hook at $four_state_hook" > "$log"
      status=1
    fi
    report four-state "$name" "$log" $status "$(elapsed "$start")"
  done
  printf 'four-state runs %.1f s together\n' "$(elapsed "$total")"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
