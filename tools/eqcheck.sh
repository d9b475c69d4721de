#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh: eqcheck run of a vcp netlist against the RTL
# ==============================================================================
#
# tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder behind WORK_DIR with its inputs one level down.
# The last line is "equivalence NAME: PASS|FAIL ...", NAME being the last
# folder of WORK_DIR.

set -uo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
name="equivalence $(basename "$work")"
start=$SECONDS

fail() {
    echo "$name: FAIL $*"
    exit 1
}

rm -rf "$work"
mkdir -p "$work/in" || fail "cannot make $work"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -d "$stages" ] || fail "no synthesis stages $stages"

# Netlist
# Fill, tap and decap cells have no Liberty view and no signal pin: they are
# dropped, and only in the form "CELL NAME ();", so that a connected cell
# of that name would still reach the checker and be refused there.
fill='\(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9]*_ASAP7_75t_[A-Z]*'
sed -e "/^ *$fill [^ ]* ();\$/d" \
    -e 's/\bscan_out\b, *//; s/, *scan_out\b//' \
    -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
    "$netlist" > "$work/in/net.v" || fail "cannot copy $netlist"
dropped=$(grep -c "^ *$fill " "$netlist")
left=$(grep -c "^ *$fill " "$work/in/net.v")
[ "$left" -eq 0 ] || fail "$left fill, tap or decap cells with connections in $netlist"
grep -q 'wire \[15:0\] scan_out;' "$work/in/net.v" || fail "scan_out not taken off $netlist"
cp -r "$stages" "$work/in/stages"
echo "netlist: $netlist, $dropped fill, tap and decap cells dropped, scan_out taken off"

# Reference
# Scan outputs are rewired by layout, so they leave both designs.
lib_args=()
libs=()
for lib in $LIBS_SLOW; do
    lib_args+=(--lib "$lib")
    libs+=("'$lib'")
done
gatesyn ref --top "$DESIGN" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/ref_findings.txt" $RTL_FILES \
    || fail "the reference was not written (gatesyn ref exit $?)"

# Job
# Scan is held off: scan_en is 0, so scan inputs, the chains' SI pins and the
# lockup latches are unseen. An undecided proof (exit 2) fails.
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
threads: $EQUIV_THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
status=$?
seconds=$((SECONDS - start))
case $status in
    0) echo "$name: PASS equivalent, $seconds s, $(basename "$netlist") against the RTL" ;;
    1) fail "not equivalent, $seconds s, see $work/eqcheck.log" ;;
    2) fail "no answer within the budget, $seconds s, see $work/eqcheck.log" ;;
    3) fail "the netlist was refused, see $work/eqcheck.log" ;;
    4) fail "the job, a library or the reference was refused, see $work/eqcheck.log" ;;
    *) fail "eqcheck could not run (exit $status), see $work/eqcheck.log" ;;
esac
