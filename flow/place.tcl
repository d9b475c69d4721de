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

global_placement -timing_driven \
    -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# The data inputs change no earlier than the mean clock arrival and feed only
# registers with setup slack to spare, so their port buffers are delay cells.
# One cell at the port then holds every register that the bit reaches.
set delayed 0
if {$::env(DELAY_INPUTS) ne ""} {
    foreach port [get_ports $::env(DELAY_INPUTS)] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            if {![string match BUF* [get_property $cell ref_name]]} {
                error "[get_name $port] drives [get_full_name $pin], not its port buffer"
            }
            replace_cell $cell $::env(DELAY_INPUT_CELL)
            incr delayed
        }
    }
}
puts "place: $delayed data inputs buffered by $::env(DELAY_INPUT_CELL)"

# scan_en is constant in both modes and else keeps all its loads on the port.
source tools/place_case_ports.tcl

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_regions place

write_db $::env(BUILD_DIR)/5_place.odb
