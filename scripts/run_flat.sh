#!/usr/bin/env bash
# usage: run_flat.sh SCRIPT REPORT_DIR, with the netlists, parasitics and constraints in FLAT_* variables
# Each corner runs in a session of its own, and the worst exit status is returned.
set -u
script=$1
reports=$2
sta=${OPENROAD_EXE:-openroad}
platform_libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sram_libs=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram=RM_IHPSG13_1P_256x32_c2_bm_bist
mkdir -p "$reports"

declare -A libs=(
  [slow]="$platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/${sram}_slow_1p08V_125C.lib"
  [fast]="$platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/${sram}_fast_1p32V_m55C.lib"
)
declare -A top_spef=([slow]=${FLAT_TOP_SPEF_SLOW:-} [fast]=${FLAT_TOP_SPEF_FAST:-})
declare -A tile_spef=([slow]=${FLAT_TILE_SPEF_SLOW:-} [fast]=${FLAT_TILE_SPEF_FAST:-})

status=0
name=$(basename "$script" .tcl)
for corner in slow fast; do
  log=$reports/${name}_$corner.log
  FLAT_CORNER=$corner FLAT_LIBS=${libs[$corner]} \
    FLAT_TOP_SPEF=${top_spef[$corner]} FLAT_TILE_SPEF=${tile_spef[$corner]} \
    FLAT_REPORT=$reports/${name}_${corner}_paths.txt \
    "$sta" -no_init -threads "${FLAT_THREADS:-2}" -exit "$script" > "$log" 2>&1
  code=$?
  grep -E '^(flat|clock skew|hop skew|FAIL)|^[a-z_]+ -?[0-9.]+$' "$log"
  if ! grep -qE '^[a-z_]+_ns -?[0-9.]+$' "$log"; then
    echo "$name: the $corner session ended with status $code and no figure ($log)"
    code=2
  fi
  [ $code -gt $status ] && status=$code
done
exit $status
