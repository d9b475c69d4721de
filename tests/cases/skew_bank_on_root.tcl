# ==============================================================================
# skew_bank_on_root.tcl: one bank clocked from the clock port
# ==============================================================================

# Deliberately wrong: the clock pin of bank 0 is moved from its leaf onto the
# net of the clk port, so it is clocked a whole tree early and the skew check
# must fail on it.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set pin   [[$block findInst {u_regfile.g_bank\[0\].u_bank.u_macro}] findITerm clk]
set root  [[$block findBTerm clk] getNet]
$pin disconnect
$pin connect $root

write_def $::env(CASE_OUT)
