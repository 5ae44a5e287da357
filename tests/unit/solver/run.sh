#!/usr/bin/env bash
# Solver unit tests. Builds each testbench with Verilator, or runs it with the
# simulator command in SIM (which takes a -f file list and --top), and prints
# a closing "N passed, N failed" line.
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=$repo/rtl
build=${BUILD_DIR:-$repo/build/unit_solver}
vectors=$build/vectors
mkdir -p "$vectors"

passed=0
failed=0

# vectors from the model, and the solver's own
if ! python3 "$repo/model/unit_vectors.py" "$vectors" --only fp_add fp_mul fp_recip fp_cvt solver solver_start \
     > "$build/vectors.log" 2>&1 \
   || ! python3 "$here/fixed_vectors.py" "$vectors/fp_fixed.hex" >> "$build/vectors.log" 2>&1 \
   || ! python3 "$here/fit_vectors.py" "$vectors/solver_fits.hex" >> "$build/vectors.log" 2>&1; then
  echo "FAIL vectors: see $build/vectors.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# the program ROMs in rtl/ are those that the schedule writes
mkdir -p "$build/programs"
if python3 "$repo/scripts/solver_schedule.py" --check --out "$build/programs" > "$build/schedule.log" 2>&1 \
   && cmp -s "$build/programs/mle_solver_program_a.sv" "$rtl/mle_solver_program_a.sv" \
   && cmp -s "$build/programs/mle_solver_program_b.sv" "$rtl/mle_solver_program_b.sv"; then
  echo "PASS schedule: $(grep -E '^schedule check' "$build/schedule.log")"
  passed=$((passed + 1))
else
  echo "FAIL schedule: the check failed or rtl/ holds other programs, see $build/schedule.log"
  failed=$((failed + 1))
fi

# a bad expected value that the solver testbench must report
mkdir -p "$build/bad"
cp "$vectors"/solver.hex "$vectors"/solver_start.hex "$build/bad/"
python3 - "$build/bad/solver.hex" <<'PYTHON'
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
# the x of the fourth vector, bit 0
index = 1 + 90 * 3 + 74
lines[index] = f"{int(lines[index], 16) ^ 1:012x}"
open(path, "w").write("\n".join(lines))
PYTHON

write_list() {
  local list=$1
  shift
  : > "$list"
  for file in "$@"; do
    echo "$file" >> "$list"
  done
}

# name, top, expected result (pass or fail), plusargs, file list
run_test() {
  local name=$1
  local top=$2
  local expect=$3
  local plusargs=$4
  local list=$5
  local log=$build/$name.log
  local status

  if [ -n "${SIM:-}" ]; then
    $SIM -f "$list" "$here/$top.sv" --top "$top" $plusargs > "$log" 2>&1
    status=$?
  else
    local objects=$build/obj_$top
    if [ ! -x "$objects/V$top" ] || [ "$list" -nt "$objects/V$top" ] \
       || [ -n "$(find "$rtl" "$here" -newer "$objects/V$top" -name '*.sv' -print -quit)" ]; then
      verilator --binary --timing --assert -sv --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" -Mdir "$objects" \
        -f "$list" "$here/$top.sv" > "$build/$top.build.log" 2>&1
      if [ $? -ne 0 ]; then
        echo "FAIL $name: build, see $build/$top.build.log"
        failed=$((failed + 1))
        return
      fi
    fi
    "$objects/V$top" $plusargs > "$log" 2>&1
    status=$?
  fi

  if [ "$expect" = pass ] && [ $status -eq 0 ] && ! grep -q "mismatch" "$log" && grep -q " 0 errors" "$log"; then
    echo "PASS $name: $(grep -E 'vectors|fits:' "$log" | tr '\n' ';' | sed 's/;$//')"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q "mismatch" "$log"; then
    echo "PASS $name: the bad vector was reported"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, see $log"
    failed=$((failed + 1))
  fi
}

# FP units
write_list "$build/fp.f" "$rtl/mle_fp_mul.sv" "$rtl/mle_fp_add.sv" "$rtl/mle_fp_recip.sv" \
  "$rtl/mle_fp_from_int.sv" "$rtl/mle_fp_to_fixed.sv"
run_test fp_units tb_solver_fp pass "+vectors=$vectors" "$build/fp.f"

# solver
write_list "$build/solver.f" "$rtl/mle_pkg.sv" \
  "$rtl/mle_fp_mul.sv" "$rtl/mle_fp_add.sv" "$rtl/mle_fp_recip.sv" "$rtl/mle_fp_from_int.sv" \
  "$rtl/mle_fp_to_fixed.sv" "$rtl/mle_fp_compare.sv" "$rtl/mle_solver_clamp.sv" \
  "$rtl/mle_solver_program_a.sv" "$rtl/mle_solver_program_b.sv" \
  "$rtl/mle_clock_gate.sv" "$repo/tb/sg13g2_slgcp_1.sv" "$rtl/mle_latch.sv" \
  "$repo/tests/models/sg13g2_dlhrq_1.sv" \
  "$rtl/mle_solver_stage_a.sv" "$rtl/mle_solver_stage_b.sv" "$rtl/mle_solver.sv"
run_test solver_passes tb_solver_pass pass "+vectors=$vectors" "$build/solver.f"
run_test solver_bad_vector tb_solver_pass fail "+vectors=$build/bad" "$build/solver.f"
run_test solver_fits tb_solver_fit pass "+vectors=$vectors" "$build/solver.f"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
