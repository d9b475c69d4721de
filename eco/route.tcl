# ==============================================================================
# route.tcl: incremental route of the nets that the ECO changed
# ==============================================================================

source flow/load.tcl
source eco/common.tcl
read_db $::env(ECO_DIR)/eco_1_place.odb

# Slack from the start layout's extraction steers the router, as in the
# flow's own ECO. New nets have no parasitics until the next extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
read_modes $::env(ECO_BASE)/9_final.spef
source flow/route_reserves.tcl

reroute [read_names $::env(ECO_DIR)/eco_1_place.nets] $::env(ECO_DIR)/reports/eco_route_drc.rpt
write_db $::env(ECO_DIR)/eco_2_route.odb

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database. Its
# SPEF times the repair of the next step.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/eco_2_route.spef
