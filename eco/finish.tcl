# ==============================================================================
# finish.tcl: fill, final views and extracted timing of the ECO
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
source eco/common.tcl
read_db $::env(ECO_DIR)/eco_3_repair.odb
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
write_db      $::env(ECO_DIR)/9_final.odb
write_def     $::env(ECO_DIR)/9_final.def
write_verilog $::env(ECO_DIR)/9_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/9_final.spef

read_modes $::env(ECO_DIR)/9_final.spef
report_touched final [read_names $::env(ECO_DIR)/eco_3_repair.nets]
report_stage final
