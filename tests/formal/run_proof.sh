#!/bin/bash
# run_proof.sh NAME, NAME-bad or NAME-open
set -u -o pipefail

name=${1%-bad}
name=${name%-open}
variant=${1#"$name"}
variant=${variant#-}
root=$(pwd)
here=$root/tests/formal

case $name in
  engine_valid)
    units="mle_pixel_engine"
    files="mle_pkg mle_mul18 mle_round_shift mle_den_recip mle_pixel_engine"
    ;;
  sum_bit)
    units="mle_pixel_path"
    shared="mle_clock_gate mle_latch"
    cells="tb/sg13g2_slgcp_1.sv tests/models/sg13g2_dlhrq_1.sv"
    files="mle_pkg mle_mul18 mle_round_shift mle_den_recip mle_pixel_engine mle_erf_table mle_edge_unit
           mle_start_estimate mle_clock_gate mle_latch mle_pixel_path"
    ;;
  formatter_slot)
    units="mle_formatter"
    shared="mle_solver mle_clock_gate mle_latch"
    cells="tb/sg13g2_slgcp_1.sv tests/models/sg13g2_dlhrq_1.sv"
    files="mle_pkg mle_fp_add mle_fp_compare mle_fp_from_int mle_fp_mul mle_fp_recip mle_fp_to_fixed
           mle_solver_clamp mle_solver_program_a mle_solver_program_b mle_solver_stage_a mle_solver_stage_b
           mle_clock_gate mle_latch mle_solver mle_formatter"
    ;;
  add_infinity)
    units="mle_fp_add"
    files="mle_pkg mle_fp_add"
    ;;
  edge_clamp)
    units="mle_edge_unit"
    files="mle_pkg mle_mul18 mle_erf_table mle_edge_unit"
    ;;
  *)
    echo "unknown proof $name" >&2
    exit 2
    ;;
esac

shared=${shared:-}
cells=${cells:-}
limit=${PROOF_SECONDS:-600}
patch_file=$here/$name.patch
label=$name
expect=proved
defines=""
case $variant in
  bad)
    patch_file=$here/${name}_bad.patch
    label=$name-bad
    expect=counterexample
    ;;
  open)
    defines="-DOPEN"
    label=$name-open
    expect=counterexample
    ;;
esac

work=$root/build/formal/$label
rm -rf "$work"
mkdir -p "$work/gate"
cd "$work"
start=$(date +%s)

lat_counts() {
  grep -o 'lat = *[0-9]*' abc.log | head -2 | grep -o '[0-9]*' | paste -sd ' ' | sed 's/ / merged to /'
}

verdict() {
  local result=$1 detail=$2 status=FAIL
  [ "$result" = "$expect" ] && status=PASS
  printf '%-22s %-4s %-15s %5ds  %s\n' "$label" "$status" "$result" $(( $(date +%s) - start )) "$detail" \
    | tee "$work/verdict.txt"
  [ $status = PASS ]
  exit
}

# mutated copy of the RTL under names of its own
cp -r "$root/rtl" gate/
if ! patch -p1 -d gate --no-backup-if-mismatch < "$patch_file" > patch.log 2>&1; then
  verdict error "mutation did not apply, see $work/patch.log"
fi
if cmp -s <(cat "$root"/rtl/*.sv) <(cat gate/rtl/*.sv); then
  verdict error "mutation changed nothing"
fi
sed -i -E 's/\bmle_([a-z0-9_]+)\b/mut_mle_\1/g' gate/rtl/*.sv

gold_files=""
gate_files=""
for file in $cells; do
  gold_files="$gold_files $root/$file"
done
for file in $files; do
  gold_files="$gold_files $root/rtl/$file.sv"
  gate_files="$gate_files gate/rtl/$file.sv"
done
tops=""
for unit in $units; do
  tops="$tops --top $unit --top mut_$unit"
done
for unit in $shared; do
  tops="$tops --top $unit"
done

# miter: harness around both copies, flattened, every register a plain $dff
cat > miter.ys <<EOF
read_slang -j 1 --ignore-assertions $tops $gold_files $gate_files
read_verilog -formal -sv $defines $here/$name.sv
hierarchy -check -top harness
proc
flatten
memory -nordff
opt_clean
formalff -declockgate
async2sync
dffunmap
opt_expr -mux_undef -mux_bool
opt_clean
write_rtlil miter.il
EOF
if ! timeout "$limit" yosys -q -l miter.log -s miter.ys > /dev/null 2>&1; then
  verdict error "miter build failed, see $work/miter.log"
fi

if ! python3 "$here/couple_init.py" miter.il coupled.il > couple.log 2>&1; then
  verdict error "power-up coupling failed, see $work/couple.log"
fi

cat > aiger.ys <<EOF
read_rtlil coupled.il
hierarchy -top harness
chformal -assume -early
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
setundef -zero
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
setundef -zero
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map miter.aim miter.aig
EOF
if ! timeout "$limit" yosys -q -l aiger.log -s aiger.ys > /dev/null 2>&1; then
  verdict error "AIGER export failed, see $work/aiger.log"
fi

# a bounded search for a short difference first; then register
# correspondence merges the two copies where they agree, and the rest is
# decided by k-induction over the frames that the second search covers, or
# by property-directed reachability where induction does not close
frames=${PROOF_FRAMES:-24}
used=$(( $(date +%s) - start ))
remaining=$(( limit - used ))
[ $remaining -lt 30 ] && remaining=30
search=$(( remaining / 6 ))
timeout $(( search + 30 )) yosys-abc -c "read_aiger miter.aig; fold; strash; orpos; print_stats; bmc3 -F $frames -T $search" \
  > abc.log 2>&1
prepare="read_aiger miter.aig; fold; strash; orpos; scorr; print_stats"
if ! grep -q -i 'was asserted in frame' abc.log; then
  search=$(( (limit - $(date +%s) + start) / 3 ))
  [ $search -lt 10 ] && search=10
  timeout $(( 2 * search + 30 )) yosys-abc -c "$prepare; bmc3 -F $frames -T $search; ind -v -F $frames -T $search" \
    >> abc.log 2>&1
fi
checked=$(grep -o 'No output asserted in [0-9]* frames' abc.log | tail -1 | grep -o '[0-9]*')
depth=$(grep -o 'Completed [0-9]* iterations' abc.log | grep -o '[0-9]*')
if [ -n "$checked" ] && [ -n "$depth" ] && grep -q 'Networks are equivalent' abc.log && [ "$checked" -gt "$depth" ]; then
  verdict proved "k-induction at depth $depth, base case $checked frames; registers $(lat_counts)"
fi
if ! grep -q -i 'was asserted in frame' abc.log; then
  remaining=$(( limit - $(date +%s) + start ))
  [ $remaining -lt 10 ] && remaining=10
  timeout $(( remaining + 30 )) yosys-abc -c "$prepare; pdr -T $remaining" >> abc.log 2>&1
  if grep -q 'Property proved' abc.log; then
    verdict proved "property-directed reachability; registers $(lat_counts)"
  fi
fi
if grep -q -i 'was asserted in frame' abc.log; then
  frame=$(grep -o 'asserted in frame [0-9]*' abc.log | tail -1 | grep -o '[0-9]*')

  # waves of the counterexample from a bounded run over the same miter
  cat > trace.sby <<EOF
[options]
mode bmc
depth $(( ${frame:-20} + 2 ))

[engines]
smtbmc yices

[script]
read_rtlil coupled.il
prep -top harness

[files]
coupled.il
EOF
  timeout "$limit" sby -f trace.sby > trace.log 2>&1
  trace=$(ls trace/engine_0/*.vcd 2>/dev/null | head -1)
  waves=${trace:+build/formal/$label/$trace}
  verdict counterexample "frame ${frame:-?}, waves ${waves:-not written}"
fi
verdict undecided "no answer within $limit s, see $work/abc.log"
