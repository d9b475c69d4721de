# ==============================================================================
# vcp_common.sdc: clock slew, derates, drivers and loads of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock transition
# ------------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at TT. The tree's cells are at least 1.42
# times slower at SS, and 72 ps (1.2 times 60) leaves the wire its share.
set_max_transition -clock_path 72 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have typical views only, so they take twice the derate.
# Their setup and hold times both grow by it.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10.0 [get_ports core_*      -filter "direction == output"]
set_load  4.0 [get_ports {ld_* st_*} -filter "direction == output"]
set_load  4.0 [get_ports axi_*       -filter "direction == output"]
set_load  4.0 [get_ports scan_out*]
