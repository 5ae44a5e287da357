#!/bin/bash
# Proves one module of the working RTL equal, cycle by cycle from reset, to
# the same module of a release: tools/equiv_release.sh MODULE COMMIT [CLOCK..]
set -euo pipefail

module=$1
release=$2
shift 2
clocks=("${@:-clk}")

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "${EQUIV_DIR:-build/equiv_release}")/$module
rm -rf "$work"
mkdir -p "$work/in" "$work/release"

cells=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
files() {
  python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$1"
}

# golden: the release's RTL as read
git archive "$release" rtl designs | tar -x -C "$work/release"
golden_files=$(cd "$work/release" && files designs/mle_tile.json)
(cd "$work/release" && ${GATESYN:-gatesyn} ref --top "$module" --lib "$cells" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $golden_files)

# candidate: the working RTL, synthesized alone
${GATESYN:-gatesyn} --top "$module" --lib "$cells" --lef "$PLATFORM_DIR/lef/sg13g2_tech.lef" \
  --threads "${SYNTH_THREADS:-4}" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/net.v" $(files designs/mle_tile.json) > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; exit 1; }

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
clock_list=$(printf "'%s', " "${clocks[@]}")
resets="rst_n: 0"
if grep -q "input.*ring_rst_n" "$work/in/net.v"; then
  resets="rst_n: 0, ring_rst_n: 0"
fi
# scan_en reaches the new clock gates only: the golden gets it as an unread input
constants=""
if grep -qE "input[^;]*\bscan_en\b" "$work/in/net.v"; then
  constants="constants: {scan_en: 0}"
  if ! grep -qE "^ *input scan_en;" "$work/in/ref.v"; then
    sed -i -E "0,/^module $module\(/s//module $module(scan_en, /; 0,/^  input /s//  input scan_en;\n  wire scan_en;\n  input /" "$work/in/ref.v"
  fi
fi

# The latch words have clock gates that the release's flops lack, so the
# pulse rule is off and the gates count as enables.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v']
  - ['in/net.v']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: ['$cells']
mode: reset
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
reset: {$resets}
reset_cycles: 4
control_rule: off
clock_gates: as_enables
$constants
threads: ${SYNTH_THREADS:-4}
budget_wall_s: ${EQUIV_SECONDS:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
