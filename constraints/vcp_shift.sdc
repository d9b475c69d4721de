# ==============================================================================
# vcp_shift.sdc: scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The tester drives one 100 MHz shift clock into both clock ports.
create_clock -name shift_clk -period 10000 [get_ports {clk axi_clk}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every scan flop and clock gate is in shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vcp_common.sdc]

# ------------------------------------------------------------------------------
# Ports, 5 ns outside
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside_shift [at_mean_arrival shift_clk]

set shift_inputs  [get_ports * -filter "direction == input && name != clk && name != axi_clk"]
set shift_outputs [all_outputs]
set_input_delay  {*}$outside_shift -max 5000 $shift_inputs
set_input_delay  {*}$outside_shift -min    0 $shift_inputs
set_output_delay {*}$outside_shift -max 5000 $shift_outputs
set_output_delay {*}$outside_shift -min    0 $shift_outputs
