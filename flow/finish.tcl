# ==============================================================================
# finish.tcl: fill, final views and extracted timing
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
read_db $::env(BUILD_DIR)/8_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db      $::env(BUILD_DIR)/9_final.odb
write_def     $::env(BUILD_DIR)/9_final.def
write_verilog $::env(BUILD_DIR)/9_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/9_final.spef

# The timer sees extracted wires only through a SPEF, read for each scene.
read_modes $::env(BUILD_DIR)/9_final.spef
report_stage final
