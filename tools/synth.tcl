# ==============================================================================
# synth.tcl: gatesyn script for vcp at the slow corner
# ==============================================================================
#
# gatesyn tools/synth.tcl NETLIST STAGES_DIR RTL_FILES..

set netlist    [lindex $argv 0]
set stages_dir [lindex $argv 1]
set rtl_files  [lrange $argv 2 end]

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Macros last: their views are in ns and pF.
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef -library $lef
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Flops must have a scan twin (DFFHQN to SDFH), so Q-output, low-phase and
# set/reset flops are barred. Scan flops and latches come in with layout.
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their RTL names and polarity for the register-by-register
# checks of sign-off and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $stages_dir

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results
report_cell_usage
write_netlist $netlist
