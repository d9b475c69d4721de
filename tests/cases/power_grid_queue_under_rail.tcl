# ==============================================================================
# power_grid_queue_under_rail.tcl: south queue macro just under a rail
# ==============================================================================

read_db $::env(CASE_FLOORPLAN)

# Deliberately wrong: the south queue macro moved by CASE_SHIFT (um east
# and north), so that a core M5 strap passes over it and its top edge
# stands 0.072 um under a VSS rail. That strap then stops short of the
# rail, and the grid generator rips up its M2 to M5 via.
set queue [[ord::get_db_block] findInst {g_queue\[1\].u_queue.u_body.u_macro}]
if {$queue eq "NULL"} {
    puts "power_grid case: no south queue macro in $::env(CASE_FLOORPLAN)"
    exit 1
}
if {![info exists ::env(CASE_SHIFT)] || [llength $::env(CASE_SHIFT)] != 2} {
    puts "power_grid case: CASE_SHIFT is not two distances in um"
    exit 1
}
lassign $::env(CASE_SHIFT) east north
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$queue getLocation] x y
$queue setPlacementStatus PLACED
$queue setLocation [expr {$x + round($east * $dbu)}] [expr {$y + round($north * $dbu)}]
$queue setPlacementStatus FIRM
puts [format "power_grid case: [$queue getName] at x %.3f um, y %.3f um" \
    [expr {[[$queue getBBox] xMin] / double($dbu)}] [expr {[[$queue getBBox] yMin] / double($dbu)}]]

write_db $::env(CASE_OUT)
