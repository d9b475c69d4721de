# ==============================================================================
# place_repair.tcl: electrical repair of placement, constant ports included
# ==============================================================================

repair_design -case_ports
