#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

root=$PWD
build=$root/build/engines
period_ns=6.45
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failed=0
mkdir -p "$build"

# replaces a file by FILE.new only when they differ, so that a bench whose
# sources did not change is not built again
update() {
  if cmp -s "$1.new" "$1"; then
    rm "$1.new"
  else
    mv "$1.new" "$1"
  fi
}

# pixel path alone
python3 tests/unit/pixel/run.py --engines 1 || failed=1

# package with one engine
sed 's/^\(  localparam int ENGINES = \)[0-9]*;/\11;/' rtl/mle_pkg.sv > "$build/mle_pkg.sv.new"
if ! grep -q '^  localparam int ENGINES = 1;' "$build/mle_pkg.sv.new"; then
  echo "FAIL rtl/mle_pkg.sv: no ENGINES to set"
  exit 1
fi
update "$build/mle_pkg.sv"

# the two-table store for the runs that must fail
rm -rf "$build/patch"
mkdir -p "$build/patch/rtl" "$build/shared_tables"
cp rtl/mle_pixel_path.sv "$build/patch/rtl/"
if ! patch -d "$build/patch" -p1 --batch --fuzz=0 --no-backup-if-mismatch \
     < tests/unit/pixel/shared_tables.patch > /dev/null; then
  echo "FAIL tests/unit/pixel/shared_tables.patch does not apply to rtl/mle_pixel_path.sv"
  exit 1
fi
mv "$build/patch/rtl/mle_pixel_path.sv" "$build/shared_tables/mle_pixel_path.sv.new"
update "$build/shared_tables/mle_pixel_path.sv"

# store, then the pixel path's source
file_list() {
  local store=$1 pixel_path=$2
  {
    echo "-DFUNCTIONAL"
    python3 -c '
import json
files = []
for design in ("designs/mle_tile.json", "designs/mle_top.json"):
    for name in json.load(open(design))["files"]:
        if name not in files:
            files.append(name)
print("\n".join(files))' | sed "s|^rtl/mle_pkg.sv\$|$build/mle_pkg.sv|; s|^rtl/mle_pixel_path.sv\$|$pixel_path|; s|^rtl/|$root/rtl/|"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$root/tb/sg13g2_slgcp_1.sv"
    echo "$root/tests/models/sg13g2_dlhrq_1.sv"
    echo "$root/tb/mle_tb_pkg.sv"
    echo "$root/tb/mle_tb.sv"
  } > "$build/$store.f.new"
  update "$build/$store.f"
  grep -qxF "$build/mle_pkg.sv" "$build/$store.f" && grep -qxF "$pixel_path" "$build/$store.f"
}

build_bench() {
  local store=$1
  mkdir -p "$build/verilator/$store"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module mle_tb --Mdir "$build/verilator/$store" -o mle_tb \
    -f "$build/$store.f" > "$build/$store.build.log" 2>&1
}

# store, run name, then plusargs
run_bench() {
  local store=$1 name=$2
  shift 2
  (timeout 900 "$build/verilator/$store/mle_tb" "$@" +period_ns=$period_ns) > "$build/${store}_$name.log" 2>&1
  echo $? > "$build/${store}_$name.status"
}

elapsed() {
  awk -v now="$EPOCHREALTIME" -v start="$1" 'BEGIN { printf "%.0f s", now - start }'
}

# both benches at once, two threads each
start=$EPOCHREALTIME
built=()
for store in slot_tables shared_tables; do
  if [ "$store" = slot_tables ]; then
    pixel_path=$root/rtl/mle_pixel_path.sv
  else
    pixel_path=$build/shared_tables/mle_pixel_path.sv
  fi
  if ! file_list "$store" "$pixel_path"; then
    echo "FAIL top bench, $store: the file list lacks the package or the pixel path"
    failed=1
    continue
  fi
  build_bench "$store" &
  built+=("$store:$!")
done
ready=()
for entry in "${built[@]}"; do
  if wait "${entry#*:}"; then
    ready+=("${entry%%:*}")
  else
    echo "FAIL top bench, ${entry%%:*}: not built, see $build/${entry%%:*}.build.log"
    failed=1
  fi
done
echo "top benches built in $(elapsed "$start")"

# The pixel path's own assertion would end a run on the two-table store
# before the bench compares a fit, so those runs go on past it.
start=$EPOCHREALTIME
for store in "${ready[@]}"; do
  if [ "$store" = slot_tables ]; then
    run_bench "$store" workload +test=workload &
    run_bench "$store" bank_burst +test=bank_burst +seed=13 &
  else
    run_bench "$store" workload +test=workload +verilator+error+limit+10000 &
    run_bench "$store" bank_burst +test=bank_burst +seed=13 +verilator+error+limit+10000 &
  fi
done
wait
echo "top bench runs took $(elapsed "$start") together"

verdict() {
  grep '^BENCH ' "$1" | tail -n 1
}

figure() {
  sed -n "s/^FIGURE $2 //p" "$1"
}

crashed() {
  [ "$2" -ne 0 ] || grep -q '%Error\|%Fatal\|Assertion failed' "$1"
}

# Each run on the slot tables is held to every check of the bench, whose
# latency limit with one engine is 6,300 cycles.
for store in "${ready[@]}"; do
  for name in workload bank_burst; do
    log=$build/${store}_$name.log
    status=$(cat "$build/${store}_$name.status")
    label="top $name, $store"
    fits=$(grep -oE '^[0-9]+ fits checked' "$log")
    if [ "$store" = shared_tables ]; then
      mismatches=$(grep -cE '^ERROR .* window [0-9]+ word [0-9]: expected' "$log")
      assertions=$(grep -c 'Assertion failed' "$log")
      if [ "$status" -eq 0 ] && [ "$(verdict "$log")" = "BENCH FAIL" ] && [ "$mismatches" -gt 0 ]; then
        echo "PASS $label: failed, as it must, with $mismatches fit words wrong and $assertions failed assertions"
        grep -m 2 '^ERROR' "$log" | sed 's/^/    /'
      else
        echo "FAIL $label: $(verdict "$log"), status $status, $mismatches fit words wrong, see $log"
        failed=1
      fi
      continue
    fi
    if crashed "$log" "$status"; then
      echo "FAIL $label: stopped with status $status, see $log"
      grep -m 3 '%Error\|%Fatal' "$log" | sed 's/^/    /'
      failed=1
    elif [ "$(verdict "$log")" = "BENCH PASS" ]; then
      if [ "$name" = workload ]; then
        echo "PASS $label: $fits, latency $(figure "$log" fit_latency_cycles) cycles," \
          "spread $(figure "$log" fit_latency_spread_cycles), $(figure "$log" cycles_per_fit) cycles a fit"
      else
        echo "PASS $label: $fits"
      fi
    else
      echo "FAIL $label: $(verdict "$log"), see $log"
      grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
      failed=1
    fi
  done
done

[ $failed -eq 0 ]
