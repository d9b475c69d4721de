# ==============================================================================
# power_grid_queue_middle.tcl: floorplan with the south queue macro centred
# ==============================================================================

read_db $::env(CASE_FLOORPLAN)

# Deliberately wrong: the south queue macro back in the middle of the widened
# south channel, where the release 1.1 candidate had it, under an M9 strap of
# VDD and of no VSS strap.
set queue [[ord::get_db_block] findInst {g_queue\[1\].u_queue.u_body.u_macro}]
if {$queue eq "NULL"} {
    puts "power_grid case: no south queue macro in $::env(CASE_FLOORPLAN)"
    exit 1
}
set y [expr {[[$queue getBBox] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
$queue setPlacementStatus PLACED
place_macro -macro_name [$queue getName] -location [list 97.2 $y] -orientation MY -exact
$queue setPlacementStatus FIRM
puts [format "power_grid case: [$queue getName] at x %.3f um, y %.3f um" \
    [expr {[[$queue getBBox] xMin] / 1000.0}] [expr {[[$queue getBBox] yMin] / 1000.0}]]

write_db $::env(CASE_OUT)
