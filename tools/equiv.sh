#!/bin/bash
set -euo pipefail

level=$1
netlist=$2
stages=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "${EQUIV_DIR:-build/equiv}")/$level
rm -rf "$work"
mkdir -p "$work/in"

cells=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
libraries=("$cells")
boxes=()
if [ "$level" = mle_top ]; then
  libraries+=("$sram")
  boxes=(--blackbox mle_tile)
fi

lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done

# The reference and the netlist are compared without the scan outputs, which only the stitched netlist
# drives. At the top, the tiles' scan inputs are tied low in both, because the stitched chains feed them.
${GATESYN:-gatesyn} ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" \
  --remove-port scan_out --remove-port scan_ring_out \
  --findings "$work/in/findings.txt" -o "$work/in/rtl.v" "$@"
ties=()
if [ "$level" = mle_top ]; then
  ties=(--box "$work/in/rtl.v.boxes" mle_tile scan_in scan_ring_in)
fi
python3 tools/strip_ports.py "$work/in/rtl.v" "$work/in/ref.v" "$level" "${ties[@]}"
python3 tools/strip_ports.py "$netlist" "$work/in/net.v" "$level" scan_out scan_ring_out "${ties[@]}"
cp -r "$stages" "$work/in/stages"

golden=("'in/ref.v'")
candidate=("'in/net.v'")
if [ -f "$work/in/rtl.v.boxes" ]; then
  golden+=("'in/rtl.v.boxes'")
  candidate+=("'in/rtl.v.boxes'")
fi
lib_list=$(printf "'%s', " "${libraries[@]}")

# An x of the RTL, such as a read past the end of an array, may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# Both clocks are listed, so glitches and crossings stay with the crossing check of sign-off.
cat > "$work/job.yaml" <<JOB
input_paths:
  - [$(IFS=,; echo "${golden[*]}")]
  - [$(IFS=,; echo "${candidate[*]}")]
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${SYNTH_THREADS:-4}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
