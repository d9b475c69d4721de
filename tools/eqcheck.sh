#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh: eqcheck run of a vcp netlist against the RTL
# ==============================================================================
#
# tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder behind WORK_DIR with its inputs one level down.

set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")

rm -rf "$work"
mkdir -p "$work/in"

# Scan outputs are rewired by layout: they leave both designs.
sed -e 's/\bscan_out\b, *//; s/, *scan_out\b//' \
    -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
    "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_args=()
libs=()
for lib in $LIBS_SLOW; do
    lib_args+=(--lib "$lib")
    libs+=("'$lib'")
done
gatesyn ref --top "$DESIGN" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/ref_findings.txt" $RTL_FILES

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
