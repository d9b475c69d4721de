# ==============================================================================
# scan_en_fast_shift.sdc: shift constraints with a 500 MHz scan clock
# ==============================================================================

source constraints/vcp_shift.sdc

# Deliberately wrong: the shift clock at a fifth of the specification's
# period, so that half a period (1,000 ps) is less than scan_en needs to
# settle at SS. The clock keeps its name, uncertainty and port delays.
create_clock -name shift_clk -period 2000 [get_ports {clk axi_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
