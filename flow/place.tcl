# ==============================================================================
# place.tcl: timing-driven placement and electrical repair of vcp
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
read_db $::env(BUILD_DIR)/4_scan.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY) ne ""} {
    lappend place_options -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTABILITY)
}

# The upper channel's wires turn into the widened south channel at the lower
# corner of bank 5's pin edge. A partial blockage west of that corner holds
# global placement there to NECK_DENSITY percent. It is taken away before
# legalization, because the taps and end caps beside the bank stand in it.
set neck_blockage ""
if {$::env(NECK_DENSITY) > 0} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
            lappend banks [$inst getName]
        }
    }
    set box [[[ord::get_db_block] findInst [lindex [lsort -dictionary $banks] 5]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x1  [expr {[$box xMin] / double($dbu)}]
    set y   [expr {[$box yMin] / double($dbu)}]
    set neck [list [expr {$x1 - $::env(NECK_WIDTH)}] [expr {$y - $::env(NECK_HEIGHT)}] \
                   $x1 [expr {$y + $::env(NECK_HEIGHT)}]]
    set neck_blockage [create_blockage -region $neck -max_density $::env(NECK_DENSITY)]
    lassign $neck x0 y0 x1 y1
    puts [format "neck blockage: x %.3f to %.3f, y %.3f to %.3f, density %s %%" $x0 $x1 $y0 $y1 \
        $::env(NECK_DENSITY)]
}

source tools/place_seed.tcl
if {$neck_blockage ne ""} {
    odb::dbBlockage_destroy $neck_blockage
}

# ------------------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan_en is constant in both modes and else keeps all its loads on the port.
source tools/place_repair.tcl

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_regions place

write_db $::env(PLACE_DB)
