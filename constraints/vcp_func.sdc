# ==============================================================================
# vcp_func.sdc: functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# Each level gives the clk period and the core, load and store, and AXI4-Lite
# budgets outside the block (ps). Every budget keeps its share of the cycle.
set grades {
    vcp          {900 450 360 810}
    vcp_1g25     {800 400 320 720}
    vcp_compact  {900 450 360 810}
}

# GRADE comes from the flow's settings or the sign-off configuration. There is
# no default, because a level timed at another level's period would pass.
if {![info exists ::env(GRADE)] || $::env(GRADE) eq ""} {
    error "vcp_func.sdc: GRADE is not set, so the clk period is unknown (levels: [dict keys $grades])"
}
set grade $::env(GRADE)
if {![dict exists $grades $grade]} {
    error "vcp_func.sdc: GRADE '$grade' is none of the levels [dict keys $grades]"
}
lassign [dict get $grades $grade] clk_period core_budget memory_budget axi_budget

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

# The AXI clock is divided from the same root as clk outside the block, so it
# is declared as generated from clk and every crossing is timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# The cluster keeps each axi_clk edge within 30 ps of the matching clk edge
# at the ports. The offset is added to the uncertainty of every crossing in
# both directions, because a source latency on a generated clock would
# replace its measured tree latency.
set_clock_uncertainty -from clk     -to axi_clk -setup 57
set_clock_uncertainty -from clk     -to axi_clk -hold  38
set_clock_uncertainty -from axi_clk -to clk     -setup 57
set_clock_uncertainty -from axi_clk -to clk     -hold  38

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] vcp_common.sdc]

# ------------------------------------------------------------------------------
# Core ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_clk]

set core_inputs  [get_ports core_* -filter "direction == input"]
set core_outputs [get_ports core_* -filter "direction == output"]
set_input_delay  {*}$outside_clk -max $core_budget $core_inputs
set_input_delay  {*}$outside_clk -min   0 $core_inputs
set_output_delay {*}$outside_clk -max $core_budget $core_outputs
set_output_delay {*}$outside_clk -min   0 $core_outputs

# ------------------------------------------------------------------------------
# Load and store ports
# ------------------------------------------------------------------------------

set memory_inputs  [get_ports {ld_* st_*} -filter "direction == input"]
set memory_outputs [get_ports {ld_* st_*} -filter "direction == output"]
set_input_delay  {*}$outside_clk -max $memory_budget $memory_inputs
set_input_delay  {*}$outside_clk -min   0 $memory_inputs
set_output_delay {*}$outside_clk -max $memory_budget $memory_outputs
set_output_delay {*}$outside_clk -min   0 $memory_outputs

# ------------------------------------------------------------------------------
# AXI4-Lite ports on axi_clk
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports axi_* -filter "direction == input && name != axi_clk"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$outside_axi -max $axi_budget $axi_inputs
set_input_delay  {*}$outside_axi -min   0 $axi_inputs
set_output_delay {*}$outside_axi -max $axi_budget $axi_outputs
set_output_delay {*}$outside_axi -min   0 $axi_outputs

# ------------------------------------------------------------------------------
# Reset and scan ports, at the core budget
# ------------------------------------------------------------------------------

set other_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside_clk -max $core_budget $other_inputs
set_input_delay  {*}$outside_clk -min   0 $other_inputs
set_output_delay {*}$outside_clk -max $core_budget [get_ports scan_out*]
set_output_delay {*}$outside_clk -min   0 [get_ports scan_out*]
