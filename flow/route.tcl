# ==============================================================================
# route.tcl: global route, repair on routed wires, detailed route
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
source flow/hold.tcl
read_db $::env(BUILD_DIR)/6_cts.odb
set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(LAYOUT_DONT_USE)
file mkdir $::env(BUILD_DIR)/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

source flow/route_reserves.tcl

# The flow carries on past an overflow that stays, since make check-overflow
# judges it, so the route must not stop on it.
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt
write_guides $::env(BUILD_DIR)/reports/route.guide

estimate_parasitics -global_routing
report_stage groute

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
# Setup is repaired on the failing paths alone (tools/route_repair.tcl)
source tools/route_repair.tcl
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt

# Shift mode is reported from here on, and repaired in the ECO. A try that
# timed it in the repair on global routes as well, with the port references
# picked on placement estimates, left slow setup at -98 ps after repair,
# against -37 ps without both: the setup repair undid its moves.
add_shift_mode global_routing
report_stage groute_repaired
report_regions groute_repaired
write_db $::env(BUILD_DIR)/7_groute.odb
write_guides $::env(BUILD_DIR)/reports/route_repaired.guide

# The reserves above make the global figure pessimistic: runs with some
# thousand congested edges routed clean. Detailed routing is judged by its
# own violations below, so the overflow is only reported here.
set handle [open $::env(BUILD_DIR)/reports/congestion_repair.rpt]
set overflow [regexp -all {violation type} [read $handle]]
close $handle
puts "global route: $overflow congested gcell edges after repair"

# A floorplan or tree is judged at global route, before the detailed route.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    exit
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1

write_db $::env(BUILD_DIR)/7_route.odb

# Router violations stop the flow, so that no later stage hides them.
set handle [open $::env(BUILD_DIR)/reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "detailed route: $violations violations"
if {$violations > 0} {
    error "detailed routing leaves $violations violations"
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the database. The
# SPEF serves the hold ECO and the figures below. The kit gives M8 and M9 no
# resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/7_route.spef
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(BUILD_DIR)/7_route.spef
}
report_stage routed
