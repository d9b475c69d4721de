# ==============================================================================
# probe_route.tcl: global route of the placed design for congestion
# ==============================================================================

source flow/load.tcl
read_db $::env(BUILD_DIR)/5_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $::env(BUILD_DIR)/reports

# Clock nets have no tree yet and are left out.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSpecial
        }
    }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2    $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3-M7 $::env(GRT_ADJUST_UPPER)

# The same effort as the routing stage; an overflow that stays is reported,
# not raised.
if {[catch {global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $::env(BUILD_DIR)/reports/probe_congestion.rpt} message]} {
    puts "probe: global route ended with: $message"
}
write_guides $::env(BUILD_DIR)/reports/probe.guide
