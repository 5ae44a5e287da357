#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

copy=build/eco/src
build=build/eco/bench
root=$PWD
period_ns=6.45
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# the locked run whose tiles get clamped-only and singular fits, and snapshot
# seeds with a fit flagged clamped alone (1), one flagged saturated and
# clamped (9) and one flagged saturated alone (3099)

# The snapshot windows come from the simulator's $urandom, so another simulator
# version can move them. The runs on the RTL with the former count show that
# each seed still tells the two rules apart.
locked_run="+test=degenerate +seed=3"
# the copy's own run, whose vectors eco/non_finite_case.py writes into the
# copy: a fit flagged non_finite for each tile, and one flagged saturated and
# clamped
patched_run="+test=non_finite"
snapshot_seeds="1 9 3099"

failed=0

# design sources of the given design files, each once
design_files() {
  python3 - "$@" <<'EOF'
import json
import sys

files = []
for design in sys.argv[1:]:
    for name in json.load(open(design))["files"]:
        if name not in files:
            files.append(name)
print("\n".join(files))
EOF
}

top_list() {
  echo "-DFUNCTIONAL"
  design_files "$1/designs/mle_tile.json" "$1/designs/mle_top.json"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$copy/tb/sg13g2_slgcp_1.sv"
  echo "$copy/tests/models/sg13g2_dlhrq_1.sv"
  echo "$copy/tb/mle_tb_pkg.sv"
  echo "$copy/tb/mle_tb.sv"
}

snapshot_list() {
  design_files "$1/designs/mle_tile.json"
  echo "$copy/tb/sg13g2_slgcp_1.sv"
  echo "$copy/tests/models/sg13g2_dlhrq_1.sv"
  echo "$copy/tests/snapshot/mle_snapshot_tb.sv"
}

# name, then compiler options
build_bench() {
  local name=$1
  shift
  if verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/$name" -o bench "$@" \
       -f "$build/$name.f" > "$build/$name.build.log" 2>&1; then
    echo "built $name"
  else
    echo "FAIL $name: build, see $build/$name.build.log"
    failed=1
    return 1
  fi
}

build_top() {
  build_bench "$1" --top-module mle_tb -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
}

build_snapshot() {
  build_bench "$1" --top-module mle_snapshot_tb --assert --timescale 1ns/1ps
}

# bench, log name, then plusargs; the bench reads its vectors from the copy
run_bench() {
  local bench=$1 log=$build/$2.log
  shift 2
  (cd "$copy" && timeout 600 "$root/$build/$bench/bench" "$@" +period_ns=$period_ns) > "$log" 2>&1
}

verdict() {
  grep '^BENCH ' "$1" | tail -n 1
}

# log, exit status
passed() {
  [ "$2" -eq 0 ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' "$1" && [ "$(verdict "$1")" = "BENCH PASS" ]
}

# a run that failed to its end, with no crash
failed_cleanly() {
  [ "$2" -eq 0 ] && ! grep -q '%Error\|%Fatal\|Assertion failed' "$1" && verdict "$1" | grep -q '^BENCH FAIL'
}

# top bench: every error is a fits_flagged read of a tile
flagged_errors_only() {
  local log=$1 errors flagged
  errors=$(grep -c '^ERROR' "$log")
  flagged=$(grep -cE '^ERROR .*: fits_flagged of tile [0-3] \(address 13\) reads [0-9a-f]{8}, expected' "$log")
  [ "$errors" -gt 0 ] && [ "$flagged" -eq "$errors" ]
}

# snapshot bench: every miss is a refresh with the right fits_done and a wrong fits_flagged
flagged_misses_only() {
  local log=$1 misses flagged
  misses=$(grep -c '^miss at' "$log")
  flagged=$(sed -nE 's/^miss at cycle [0-9]+: refresh [0-9]+: fits_done ([0-9]+), fits_flagged ([0-9]+), expected \1 and ([0-9]+)$/\2 \3/p' "$log" \
    | awk '$1 != $2' | wc -l)
  [ "$misses" -gt 0 ] && [ "$flagged" -eq "$misses" ]
}

if ! grep -qxF -- "$locked_run" "$copy/tb/runs.txt"; then
  echo "FAIL '$locked_run' is not a locked run of $copy/tb/runs.txt"
  exit 1
fi

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/=/_/g'
}

# top bench on the RTL, in each run
top_list "$copy" > "$build/top_eco.f"
if build_top top_eco; then
  for run in "$locked_run" "$patched_run"; do
    log=$build/top_eco_$(run_name "$run").log
    # shellcheck disable=SC2086
    run_bench top_eco "top_eco_$(run_name "$run")" $run
    status=$?
    if passed "$log" $status; then
      echo "PASS top bench on the RTL, $run: $(grep -E '^[0-9]+ fits checked' "$log")"
    else
      echo "FAIL top bench on the RTL, $run, see $log"
      grep -m 5 '^ERROR\|%Error' "$log" | sed 's/^/    /'
      failed=1
    fi
  done
fi

# bench, run, what the RTL is: the run must fail on fits_flagged alone
fails_on_flagged() {
  local bench=$1 run=$2 what=$3 log status
  log=$build/${bench}_$(run_name "$run").log
  # shellcheck disable=SC2086
  run_bench "$bench" "${bench}_$(run_name "$run")" $run
  status=$?
  if passed "$log" $status; then
    echo "FAIL top bench on $what, $run: passed, so the run does not tell the two rules apart"
    failed=1
  elif ! failed_cleanly "$log" $status || ! flagged_errors_only "$log"; then
    echo "FAIL top bench on $what, $run: failed for another reason than fits_flagged, see $log"
    grep -m 5 '^ERROR\|%Error' "$log" | sed 's/^/    /'
    failed=1
  else
    echo "PASS top bench on $what, $run: failed with $(grep -c '^ERROR' "$log") fits_flagged mismatches"
    grep '^ERROR' "$log" | sed 's/^/    /'
  fi
}

# the same bench on the RTL with the former count of every flagged fit, which
# must show
former=$build/former
rm -rf "$former"
mkdir -p "$former"
cp -r rtl "$former/"
if ! patch -d "$former" -p1 -R --batch --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch > /dev/null; then
  echo "FAIL eco/rtl.patch does not reverse on the RTL"
  exit 1
fi
top_list . | sed "s|^rtl/|$former/rtl/|" > "$build/top_frozen.f"
if build_top top_frozen; then
  for run in "$locked_run" "$patched_run"; do
    fails_on_flagged top_frozen "$run" "the former count"
  done
fi

# the RTL with non_finite left out of the count, which the ECO's run
# must catch
bad=$build/non_finite_dropped
mkdir -p "$bad"
sed 's/assign fit_flagged = flags\[0\] | flags\[2\];/assign fit_flagged = flags[0];/' \
  "$copy/rtl/mle_formatter.sv" > "$bad/mle_formatter.sv"
if cmp -s "$copy/rtl/mle_formatter.sv" "$bad/mle_formatter.sv"; then
  echo "FAIL the patched count is not in $copy/rtl/mle_formatter.sv"
  failed=1
else
  sed "s|^$copy/rtl/mle_formatter.sv\$|$bad/mle_formatter.sv|" "$build/top_eco.f" > "$build/top_dropped.f"
  if build_top top_dropped; then
    fails_on_flagged top_dropped "$patched_run" "the RTL without non_finite in the count"
  fi
fi

# snapshot bench on the RTL, then on the former count, where it must fail
snapshot_list "$copy" > "$build/snapshot_eco.f"
snapshot_list . | sed "s|^rtl/|$former/rtl/|" > "$build/snapshot_frozen.f"
if build_snapshot snapshot_eco; then
  for seed in $snapshot_seeds; do
    log=$build/snapshot_eco_seed_$seed.log
    run_bench snapshot_eco "snapshot_eco_seed_$seed" "+seed=$seed"
    status=$?
    if passed "$log" $status; then
      echo "PASS snapshot bench on the RTL, +seed=$seed: $(grep -E '^[0-9]+ refreshes' "$log")"
    else
      echo "FAIL snapshot bench on the RTL, +seed=$seed: $(verdict "$log"), see $log"
      failed=1
    fi
  done
fi
if build_snapshot snapshot_frozen; then
  for seed in $snapshot_seeds; do
    log=$build/snapshot_frozen_seed_$seed.log
    run_bench snapshot_frozen "snapshot_frozen_seed_$seed" "+seed=$seed"
    status=$?
    if passed "$log" $status; then
      echo "FAIL snapshot bench on the former count, +seed=$seed: passed, so the seed does not tell the two rules apart"
      failed=1
    elif ! failed_cleanly "$log" $status || ! flagged_misses_only "$log"; then
      echo "FAIL snapshot bench on the former count, +seed=$seed: failed for another reason than fits_flagged, see $log"
      grep -m 5 '^miss at\|%Error' "$log" | sed 's/^/    /'
      failed=1
    else
      echo "PASS snapshot bench on the former count, +seed=$seed: failed with $(grep -c '^miss at' "$log") fits_flagged mismatches"
    fi
  done
fi

[ $failed -eq 0 ]
