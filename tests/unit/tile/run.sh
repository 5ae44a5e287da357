#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=$repo/rtl
build=${BUILD_DIR:-$repo/build/unit_tile}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

passed=0
failed=0
declare -A built

write_list() {
  local list=$1
  shift
  : > "$list"
  for file in "$@"; do
    echo "$file" >> "$list"
  done
}

# name, top, pass or the file whose assertion must fire, plusargs, file list
run_test() {
  local name=$1
  local top=$2
  local expect=$3
  local plusargs=$4
  local list=$5
  local log=$build/$name.log
  local status

  # SIM names another simulator, a command that takes -f and --top
  if [ -n "${SIM:-}" ]; then
    $SIM -f "$list" "$here/$top.sv" --top "$top" $plusargs > "$log" 2>&1
    status=$?
  else
    local objects=$build/obj_$top
    if [ -z "${built[$top]:-}" ]; then
      verilator --binary --timing --assert -sv --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module "$top" -Mdir "$objects" \
        -f "$list" "$here/$top.sv" > "$build/$top.build.log" 2>&1
      if [ $? -ne 0 ]; then
        echo "FAIL $name: build, see $build/$top.build.log"
        failed=$((failed + 1))
        return
      fi
      built[$top]=1
    fi
    "$objects/V$top" $plusargs > "$log" 2>&1
    status=$?
  fi

  if [ "$expect" = pass ] && [ $status -eq 0 ] && ! grep -qE "%Error|ERROR|FATAL" "$log"; then
    echo "PASS $name: $(grep -E '^[a-z ]+: .*errors' "$log" | tail -1)"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && [ $status -ne 0 ] && grep -qiE "/?$expect:[0-9]+:.*assert" "$log"; then
    echo "PASS $name: assertion in $expect fired as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, see $log"
    failed=$((failed + 1))
  fi
}

# ring node
write_list "$build/ring_node.f" "$rtl/mle_ring_node.sv"
run_test ring_node tb_ring_node pass "" "$build/ring_node.f"

# handshake across both resets
write_list "$build/handshake.f" \
  "$rtl/mle_sync.sv" "$rtl/mle_reset_sync.sv" \
  "$rtl/mle_handshake_ring.sv" "$rtl/mle_handshake_compute.sv"
run_test handshake tb_handshake pass "" "$build/handshake.f"
run_test handshake_slow_compute tb_handshake pass "+slow_compute" "$build/handshake.f"

# settings, validation and snapshots
write_list "$build/settings.f" \
  "$rtl/mle_pkg.sv" "$rtl/mle_sync.sv" \
  "$rtl/mle_handshake_ring.sv" "$rtl/mle_handshake_compute.sv" \
  "$rtl/mle_tile_validate.sv" "$rtl/mle_tile_settings.sv" \
  "$rtl/mle_clock_gate.sv" "$rtl/mle_latch.sv" \
  "$repo/tb/sg13g2_slgcp_1.sv" "$repo/tests/models/sg13g2_dlhrq_1.sv"
run_test settings tb_tile_settings pass "" "$build/settings.f"

# whole tile, with the kit's clock-gate model
# STANDINS names a folder of unit modules that take the place of those in rtl/
standins=()
if [ -n "${STANDINS:-}" ]; then
  standins=("$STANDINS"/*.sv)
fi
write_list "$build/tile.f" "$rtl/mle_pkg.sv" "${standins[@]}" \
  "$repo/tests/models/sg13g2_dlhrq_1.sv" "$cells/sg13g2_udp.v" "-v $cells/sg13g2_stdcell.v" \
  "-y $rtl" "+libext+.sv"
run_test tile tb_tile pass "" "$build/tile.f"
run_test tile_ungated tb_tile pass "+ungated" "$build/tile.f"
gated=$(grep -h "^signature" "$build/tile.log")
ungated=$(grep -h "^signature" "$build/tile_ungated.log")
if [ -n "$gated" ] && [ "$gated" = "$ungated" ]; then
  echo "PASS clock_gating: same result words with the clocks always on"
  passed=$((passed + 1))
else
  echo "FAIL clock_gating: result words differ with the clocks always on"
  failed=$((failed + 1))
fi
run_test tile_collision tb_tile mle_tile.sv "+collide" "$build/tile.f"
run_test tile_late_table tb_tile mle_tile_pass.sv "+late_table" "$build/tile.f"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
