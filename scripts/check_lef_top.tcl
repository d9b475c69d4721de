# ==============================================================================
# check_lef_top.tcl: top floorplan routed to every pin of vcp
# ==============================================================================

set start [clock seconds]
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "lef_top: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Libraries and the abstract
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(CHECK_LEF)

set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster vcp]
if {$master eq "NULL"} {
    fail "no macro vcp in $::env(CHECK_LEF)"
}
set width  [$master getWidth]
set height [$master getHeight]
set scratch $::env(CHECK_SCRATCH)
file mkdir $scratch

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc rect_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------------------
# Ports of the hand-off netlist
# ------------------------------------------------------------------------------

set expected {}
set handle [open $::env(CHECK_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> kind msb lsb name]} {
        if {$msb eq ""} {
            lappend expected $name
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend expected "$name\[$bit\]"
        }
    }
    if {[regexp {^\s*endmodule} $line]} { break }
}
close $handle
if {[llength $expected] == 0} {
    fail "no ports read from $::env(CHECK_NETLIST)"
}

# ------------------------------------------------------------------------------
# Notch and supply pins of the abstract
# ------------------------------------------------------------------------------

# The notch is the corner that the M1 obstruction of the L leaves out.
set notch_x 0
set notch_y 0
set obstructions {}
foreach box [$master getObstructions] {
    set rect [rect_of $box]
    lappend obstructions [list [[$box getTechLayer] getName] $rect]
    if {[[$box getTechLayer] getName] ne "M1"} { continue }
    lassign $rect x0 y0 x1 y1
    if {$y1 == $height} { set notch_x [expr {max($notch_x, $x1)}] }
    if {$x1 == $width}  { set notch_y [expr {max($notch_y, $y1)}] }
}
if {$notch_x == 0 || $notch_y == 0 || $notch_x == $width || $notch_y == $height} {
    fail "the M1 obstruction does not leave the notch out"
}
set notch [list $notch_x $notch_y $width $height]
set in_notch 0
foreach item $obstructions {
    if {[overlap [lindex $item 1] $notch]} { incr in_notch }
}
puts [format "lef_top: notch from x %.3f and y %.3f um, %d obstructions in it" \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}] $in_notch]

set supply_report {}
set supply_fault ""
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    set layers [dict create]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
    }
    set text [lmap {layer count} $layers { string cat "$count on $layer" }]
    lappend supply_report "[$mterm getName] [join $text {, }]"
    if {[dict keys $layers] ne "M9"} {
        append supply_fault " [$mterm getName] on [dict keys $layers]"
    }
}
puts "lef_top: supply pin shapes [join $supply_report {; }]"

# ------------------------------------------------------------------------------
# Signal pins by edge
# ------------------------------------------------------------------------------

# Each pin is reached through its first shape that touches the outline, and
# every shape of the pin counts as its end.
set pins {}
set pin_shapes [dict create]
set off_edge {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set name [$mterm getName]
    set edge_shape {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect  [rect_of $box]
            dict lappend pin_shapes $name [list $layer $rect]
            if {$edge_shape ne {}} { continue }
            lassign $rect x0 y0 x1 y1
            if {$x0 == 0}       { set edge_shape [list west  $layer $rect] }
            if {$x1 == $width}  { set edge_shape [list east  $layer $rect] }
            if {$y0 == 0}       { set edge_shape [list south $layer $rect] }
            if {$y1 == $height} { set edge_shape [list north $layer $rect] }
        }
    }
    if {$edge_shape eq {}} {
        lappend off_edge $name
        continue
    }
    lappend pins [list $name [$mterm getIoType] {*}$edge_shape]
}

# A pin shape under an obstruction of its layer, or closer to one than the
# layer's spacing, is blocked by the abstract. The router still lands on such
# a pin at the die edge without a violation, so the obstructions are read here.
set obstructions_by_layer [dict create]
foreach item $obstructions {
    dict lappend obstructions_by_layer [lindex $item 0] [lindex $item 1]
}

proc distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    expr {hypot($dx, $dy)}
}

set blocked {}
foreach item $pins {
    lassign $item name direction edge layer rect
    if {![dict exists $obstructions_by_layer $layer]} { continue }
    set spacing [[[$db getTech] findLayer $layer] getSpacing]
    set shapes [dict get $pin_shapes $name]
    set clear 1
    foreach obstruction [dict get $obstructions_by_layer $layer] {
        if {[distance $rect $obstruction] < $spacing} { set clear 0; break }
        foreach shape $shapes {
            if {[lindex $shape 0] eq $layer && [overlap [lindex $shape 1] $obstruction]} { set clear 0 }
        }
        if {!$clear} { break }
    }
    if {!$clear} { lappend blocked $name }
}

# Every layer from M1 to M9 stays covered inside the L, by an obstruction or
# a supply pin: each point of a 2 um grid 1 um or more inside the outline is
# tested.
set cover [dict create]
foreach item $obstructions {
    dict lappend cover [lindex $item 0] [lindex $item 1]
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict lappend cover [[$box getTechLayer] getName] [rect_of $box] }
    }
}
set step  [expr {2 * $dbu}]
set inset [expr {1 * $dbu}]
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set bins [dict create]
    if {[dict exists $cover $layer]} {
        foreach rect [dict get $cover $layer] {
            lassign $rect x0 y0 x1 y1
            for {set bx [expr {$x0 / (10 * $step)}]} {$bx <= $x1 / (10 * $step)} {incr bx} {
                for {set by [expr {$y0 / (10 * $step)}]} {$by <= $y1 / (10 * $step)} {incr by} {
                    dict lappend bins "$bx $by" $rect
                }
            }
        }
    }
    set open 0
    for {set x $inset} {$x <= $width - $inset} {incr x $step} {
        for {set y $inset} {$y <= $height - $inset} {incr y $step} {
            if {$x > $notch_x - $inset && $y > $notch_y - $inset} { continue }
            set key "[expr {$x / (10 * $step)}] [expr {$y / (10 * $step)}]"
            set covered 0
            if {[dict exists $bins $key]} {
                foreach rect [dict get $bins $key] {
                    lassign $rect x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set covered 1; break }
                }
            }
            if {!$covered} { incr open }
        }
    }
    if {$open} { lappend open_layers "$layer at $open points" }
}
if {[llength $open_layers]} {
    puts "lef_top: open inside the L: [join $open_layers {, }]"
} else {
    puts "lef_top: M1 to M9 covered inside the L by obstructions and supply pins"
}

set missing [lmap name $expected { if {[dict exists $pin_shapes $name]} continue; set name }]
set extra   [lmap item $pins { if {[lindex $item 0] in $expected} continue; lindex $item 0 }]
puts "lef_top: [llength $expected] ports in the netlist, [llength $pins] signal pins on the outline,\
    [llength $missing] missing, [llength $off_edge] off the outline, [llength $extra] not in the netlist"

# ------------------------------------------------------------------------------
# Top floorplan
# ------------------------------------------------------------------------------

# The block stands 9.6 um inside the top die, a whole number of pitches of
# M4 to M9, so that the block's tracks run on in the top. Each top pin faces
# its block pin on the same layer and track, at the top's edge.
set margin     [expr {round(9.6 * $dbu)}]
set top_width  [expr {$width + 2 * $margin}]
set top_height [expr {$height + 2 * $margin}]

set def [open $scratch/lef_top.def w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN lef_top ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;"
puts $def "DIEAREA ( 0 0 ) ( $top_width $top_height ) ;"
puts $def "COMPONENTS 1 ;"
puts $def "    - u_vcp vcp + FIXED ( $margin $margin ) N ;"
puts $def "END COMPONENTS"
puts $def "PINS [llength $pins] ;"
set top_pins [dict create]
foreach item $pins {
    lassign $item name direction edge layer rect
    lassign $rect x0 y0 x1 y1
    set pin_width  [expr {$x1 - $x0}]
    set pin_height [expr {$y1 - $y0}]
    switch $edge {
        west  { set x 0;                                   set y [expr {$margin + $y0}] }
        east  { set x [expr {$top_width - $pin_width}];    set y [expr {$margin + $y0}] }
        south { set x [expr {$margin + $x0}];              set y 0 }
        north { set x [expr {$margin + $x0}];              set y [expr {$top_height - $pin_height}] }
    }
    dict set top_pins $name [list $layer [list $x $y [expr {$x + $pin_width}] [expr {$y + $pin_height}]]]
    puts $def "    - $name + NET $name + DIRECTION $direction + USE SIGNAL"
    puts $def "      + PORT + LAYER $layer ( 0 0 ) ( $pin_width $pin_height ) + FIXED ( $x $y ) N ;"
}
puts $def "END PINS"
puts $def "NETS [llength $pins] ;"
foreach item $pins {
    set name [lindex $item 0]
    puts $def "    - $name ( PIN $name ) ( u_vcp $name ) + USE SIGNAL ;"
}
puts $def "END NETS"
puts $def "END DESIGN"
close $def

read_def $scratch/lef_top.def
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]

set notch_top [list [expr {$margin + $notch_x}] [expr {$margin + $notch_y}] \
    [expr {$margin + $width}] [expr {$margin + $height}]]
set notch_objects 0
foreach inst [$block getInsts] {
    if {[$inst getName] ne "u_vcp" && [overlap [rect_of [$inst getBBox]] $notch_top]} { incr notch_objects }
}
dict for {name item} $top_pins {
    if {[overlap [lindex $item 1] $notch_top]} { incr notch_objects }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set drc_report $scratch/lef_top_drc.rpt
file delete $drc_report
set route_error ""
if {[catch {
    global_route -verbose
    detailed_route -output_drc $drc_report -verbose 1
} message]} {
    set route_error [lindex [split $message \n] 0]
}
write_def $scratch/lef_top_routed.def

set violations -1
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
}

# ------------------------------------------------------------------------------
# Wires at both ends of every net
# ------------------------------------------------------------------------------

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
proc wire_rects {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set rects {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            lappend rects [list [[odb::dbWirePathShape_layer_get $::path_shape] getName] [rect_of $shape]]
        }
    }
    return $rects
}

proc reaches {wire shapes} {
    foreach shape $shapes {
        lassign $shape layer rect
        foreach item $wire {
            if {[lindex $item 0] eq $layer && [overlap [lindex $item 1] $rect]} { return 1 }
        }
    }
    return 0
}

set edges {west north south east}
foreach edge $edges {
    set edge_pins($edge)   0
    set edge_routed($edge) 0
    set edge_blocked($edge) 0
    set edge_layers($edge) {}
}
set unrouted {}
set notch_wires 0
foreach item $pins {
    lassign $item name direction edge layer
    incr edge_pins($edge)
    if {$name in $blocked} { incr edge_blocked($edge) }
    lappend edge_layers($edge) $layer
    set net [$block findNet $name]
    set wire [expr {$net eq "NULL" ? {} : [wire_rects $net]}]
    set block_shapes [lmap shape [dict get $pin_shapes $name] {
        lassign [lindex $shape 1] x0 y0 x1 y1
        list [lindex $shape 0] [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] \
                                     [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }]
    foreach shape $wire {
        if {[overlap [lindex $shape 1] $notch_top]} { incr notch_wires }
    }
    if {[reaches $wire [list [dict get $top_pins $name]]] && [reaches $wire $block_shapes]} {
        incr edge_routed($edge)
    } else {
        lappend unrouted $name
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach edge $edges {
    puts [format "lef_top: %-5s %4d pins on %-5s %4d blocked by the abstract, %4d routed" $edge \
        $edge_pins($edge) [join [lsort -unique $edge_layers($edge)] ,] $edge_blocked($edge) $edge_routed($edge)]
}
puts "lef_top: $notch_objects cells or pins of the top in the notch, $notch_wires wire shapes across it"
puts "lef_top: $violations router violations ($drc_report), [llength $unrouted] nets unrouted,\
    [expr {[clock seconds] - $start}] s"
if {[llength $unrouted]} {
    puts "lef_top: unrouted [lrange $unrouted 0 9][expr {[llength $unrouted] > 10 ? { ...} : {}}]"
}

set faults {}
if {$route_error ne ""}     { lappend faults "routing stopped: $route_error" }
if {$violations < 0}        { lappend faults "no violation report" }
if {$violations > 0}        { lappend faults "$violations violations" }
if {[llength $missing]}     { lappend faults "[llength $missing] pins missing from the abstract" }
if {[llength $extra]}       { lappend faults "[llength $extra] pins not in the netlist" }
if {[llength $off_edge]}    { lappend faults "[llength $off_edge] pins off the outline" }
if {[llength $blocked]}     { lappend faults "[llength $blocked] pins under or beside an obstruction" }
if {[llength $unrouted]}    { lappend faults "[llength $unrouted] of [llength $pins] nets unrouted" }
if {$in_notch}              { lappend faults "$in_notch obstructions in the notch" }
if {[llength $open_layers]} { lappend faults "layers open inside the L" }
if {$notch_objects}         { lappend faults "$notch_objects cells or pins in the notch" }
if {$supply_fault ne ""}    { lappend faults "supply pins off M9:$supply_fault" }
if {[llength $faults]} {
    fail [join $faults ", "]
}
puts "lef_top: PASS [llength $pins] pins routed, 0 violations"
