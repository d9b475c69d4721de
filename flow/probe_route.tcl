# ==============================================================================
# probe_route.tcl: global route of a placed design for congestion
# ==============================================================================

# PROBE_DB names the placement (5_place.odb by default) and PROBE_NAME the
# report and guides. The layers and reserves are the route stage's, so that
# the figure reads on the scale of make check-overflow.
source flow/load.tcl
set probe_db   [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "$::env(BUILD_DIR)/5_place.odb"}]
set probe_name [expr {[info exists ::env(PROBE_NAME)] ? $::env(PROBE_NAME) : "probe"}]
read_db $probe_db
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

source flow/route_reserves.tcl

# The same effort as the routing stage. An overflow that stays is reported
# and judged by the trial pick, so the route must not stop on it.
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $::env(BUILD_DIR)/reports/${probe_name}_congestion.rpt
write_guides $::env(BUILD_DIR)/reports/$probe_name.guide
