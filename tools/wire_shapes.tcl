# ==============================================================================
# wire_shapes.tcl: routed metal of a net, patches included
# ==============================================================================

# Each shape is a list {layer {x0 y0 x1 y1}} in database units, and a via
# gives one shape for each of its boxes.
set wire_shape          [odb::dbShape]
set wire_shape_iterator [odb::dbWireShapeItr]

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set shape $::wire_shape
    $::wire_shape_iterator begin $wire
    while {[$::wire_shape_iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                      [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]]
        }
    }
    return $shapes
}
