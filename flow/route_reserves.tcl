# ==============================================================================
# route_reserves.tcl: layers and capacity reserves of global routing
# ==============================================================================

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# M2 loses the most to cell pins and rails, so it keeps the largest reserve.
# M6 and M7 keep their own.
set_global_routing_layer_adjustment M2    $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3-M5 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment M6-M7 $::env(GRT_ADJUST_TOP)

# Bank pin edges
# A bank's pins stand on every M4 track of its pin edge and leave through M3
# to M5 right beside it. Nets that pass along the edge crowd them out: with
# no reserve there, 87 router violations stayed at the write-data pins of
# bank 2. The strip along every pin edge keeps a reserve of its own.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    set y0  [expr {[$box yMin] / double($dbu)}]
    set y1  [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] / double($dbu)}]
        set x1 [expr {$x0 + $::env(GRT_PIN_EDGE_WIDTH)}]
    } else {
        set x1 [expr {[$box xMin] / double($dbu)}]
        set x0 [expr {$x1 - $::env(GRT_PIN_EDGE_WIDTH)}]
    }
    foreach layer {M3 M4 M5} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer \
            -adjustment $::env(GRT_PIN_EDGE_ADJUST)
    }
}
