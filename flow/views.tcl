# ==============================================================================
# views.tcl: hand-off abstract and netlist of vcp
# ==============================================================================

source flow/load.tcl
read_db $::env(BUILD_DIR)/9_final.odb

set views $::env(VIEWS_DIR)
file mkdir $views

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and are left out. They have no
# Liberty view, so they are named by their LEF masters.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $views/vcp.v

# ------------------------------------------------------------------------------
# Outline of the L
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# The vertices come as point objects from OpenROAD and as coordinate pairs
# from the router.
set vertices [[$block getDieAreaPolygon] getPoints]
if {[llength [lindex $vertices 0]] != 2} {
    set pairs {}
    for {set index 0} {$index < [$vertices size]} {incr index} {
        set point [$vertices get $index]
        lappend pairs [list [$point getX] [$point getY]]
    }
    set vertices $pairs
}

set notch_x $width
set notch_y $height
foreach point $vertices {
    set x [expr {[lindex $point 0] / double($dbu)}]
    set y [expr {[lindex $point 1] / double($dbu)}]
    if {$x > 0 && $x < $width}  { set notch_x $x }
    if {$y > 0 && $y < $height} { set notch_y $y }
}
if {$notch_x == $width || $notch_y == $height} {
    error "views: the die of 9_final.odb has no notch"
}
puts [format "views: L of %.3f by %.3f um, notch from x %.3f and y %.3f" $width $height $notch_x $notch_y]

# ------------------------------------------------------------------------------
# Rectangles
# ------------------------------------------------------------------------------

# Rectangles are lists {x0 y0 x1 y1} in database units.
proc clip_to_l {rect l_rects} {
    lassign $rect x0 y0 x1 y1
    set parts {}
    foreach part $l_rects {
        lassign $part px0 py0 px1 py1
        set cx0 [expr {max($x0, $px0)}]
        set cy0 [expr {max($y0, $py0)}]
        set cx1 [expr {min($x1, $px1)}]
        set cy1 [expr {min($y1, $py1)}]
        if {$cx0 < $cx1 && $cy0 < $cy1} { lappend parts [list $cx0 $cy0 $cx1 $cy1] }
    }
    return $parts
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 < $x1 && $y0 < $y1} { return [list $x0 $y0 $x1 $y1] }
    return {}
}

proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Merged y spans of the rectangles that cover the slab from xa to xb
proc slab_spans {rects xa xb} {
    set spans {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $xa && $x1 >= $xb} { lappend spans [list $y0 $y1] }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

proc span_difference {spans holes} {
    set result {}
    foreach span $spans {
        lassign $span y0 y1
        foreach hole $holes {
            lassign $hole h0 h1
            if {$h1 <= $y0 || $h0 >= $y1} { continue }
            if {$h0 > $y0} { lappend result [list $y0 $h0] }
            set y0 [expr {max($y0, $h1)}]
        }
        if {$y0 < $y1} { lappend result [list $y0 $y1] }
    }
    return $result
}

# Area of the regions less the holes, as rectangles grown along x as far as
# their y span stays the same
proc subtract_rects {regions holes} {
    set xs {}
    foreach rect [concat $regions $holes] {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set result {}
    set open [dict create]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        set spans [span_difference [slab_spans $regions $xa $xb] [slab_spans $holes $xa $xb]]
        set next [dict create]
        foreach span $spans {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $xa}]
        }
        dict for {span x0} $open {
            if {![dict exists $next $span]} { lappend result [list $x0 [lindex $span 0] $xa [lindex $span 1]] }
        }
        set open $next
    }
    dict for {span x0} $open {
        lappend result [list $x0 [lindex $span 0] [lindex $xs end] [lindex $span 1]]
    }
    return $result
}

proc micron {value} {
    regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] {} text
    return $text
}

proc lef_rect {indent rect} {
    format "%sRECT  %s ;" $indent [join [lmap value $rect {micron $value}] " "]
}

proc in_notch {rect notch_x notch_y} {
    lassign $rect x0 y0 x1 y1
    expr {$x1 > $notch_x && $y1 > $notch_y}
}

# ------------------------------------------------------------------------------
# Access windows at the signal pins
# ------------------------------------------------------------------------------

set width_dbu  [$die xMax]
set height_dbu [$die yMax]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set l_dbu [list [list 0 0 $width_dbu $notch_y_dbu] [list 0 $notch_y_dbu $notch_x_dbu $height_dbu]]

# A window runs from the die edge to two tracks past the inner end of its
# pin, and two tracks to either side. Inside it only the pin's lane is open:
# the pin, the layer's spacing to either side and one track past its inner
# end. The rest of the window is obstructed whatever the block's routing
# holds there, so the abstract follows from the placed pins alone and is the
# same at every grade.
set access_tracks 2
set windows [dict create]
set lanes [dict create]
set placed_shapes {}
set window_count 0

# The SoC connects to the M9 straps alone (flow/pdn.tcl). The ends of the M5
# straps at the die edge are supply pins in the database but are left out of
# the abstract.
set supply_layer M9
set supply_nets {}
set supply_rects [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_nets [$bterm getName]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_layer} { continue }
                dict lappend supply_rects $supply_layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set tech_layer [$box getTechLayer]
            set layer   [$tech_layer getName]
            set pitch   [$tech_layer getPitch]
            set spacing [$tech_layer getSpacing]
            set margin  [expr {$access_tracks * $pitch}]
            set rect    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign $rect x0 y0 x1 y1

            # Window, lane, and the pin's track from the edge to the lane's end
            if {$x0 == 0} {
                set window [list 0 [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                set lane   [list 0 [expr {$y0 - $spacing}] [expr {$x1 + $pitch}] [expr {$y1 + $spacing}]]
                set track  [list 0 $y0 [expr {$x1 + $pitch}] $y1]
            } elseif {$x1 == $width_dbu} {
                set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}]]
                set lane   [list [expr {$x0 - $pitch}] [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]
                set track  [list [expr {$x0 - $pitch}] $y0 $x1 $y1]
            } elseif {$y0 == 0} {
                set window [list [expr {$x0 - $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                set lane   [list [expr {$x0 - $spacing}] 0 [expr {$x1 + $spacing}] [expr {$y1 + $pitch}]]
                set track  [list $x0 0 $x1 [expr {$y1 + $pitch}]]
            } elseif {$y1 == $height_dbu} {
                set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] $y1]
                set lane   [list [expr {$x0 - $spacing}] [expr {$y0 - $pitch}] [expr {$x1 + $spacing}] $y1]
                set track  [list $x0 [expr {$y0 - $pitch}] $x1 $y1]
            } else {
                error "views: pin [$bterm getName] does not touch an outer edge of the die"
            }
            foreach part [clip_to_l $window $l_dbu] {
                dict lappend windows $layer [list {*}$part [$bterm getName]]
            }
            dict lappend lanes $layer [list {*}$lane [$bterm getName] $track]
            lappend placed_shapes [list [$bterm getName] $layer $rect]
            incr window_count
        }
    }
}

# Windows and lanes by layer and by bins of 2 um, for the search below
set bin 2000
set band 0

proc add_to_bins {bins_name layer item} {
    upvar $bins_name bins
    lassign $item x0 y0 x1 y1
    for {set bx [expr {$x0 / $::bin}]} {$bx <= ($x1 - 1) / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= ($y1 - 1) / $::bin} {incr by} {
            dict lappend bins "$layer $bx $by" $item
        }
    }
}

set window_bins [dict create]
dict for {layer list} $windows {
    foreach window $list {
        lassign $window x0 y0 x1 y1
        set band [expr {max($band, min($x1, $y1, $width_dbu - $x0, $height_dbu - $y0))}]
        add_to_bins window_bins $layer $window
    }
}
set lane_bins [dict create]
dict for {layer list} $lanes {
    foreach lane $list { add_to_bins lane_bins $layer $lane }
}

# ------------------------------------------------------------------------------
# Block metal inside the windows
# ------------------------------------------------------------------------------

# The window obstruction is written with the layer's minimum width as its
# design rule width, so that a top wire on the pin's track may pass it at the
# minimum spacing. Every block shape under it must therefore be of minimum
# width. A lane may hold wire of its own pin's net on the pin's own track
# alone, where a wire of another net of the top breaks its spacing to the
# pin or to the obstruction.
set covered_count 0
set lane_count 0
set metal_faults {}

proc near_edge {rect} {
    lassign $rect x0 y0 x1 y1
    expr {$x0 < $::band || $y0 < $::band || $x1 > $::width_dbu - $::band || $y1 > $::height_dbu - $::band}
}

proc binned {bins layer rect} {
    lassign $rect x0 y0 x1 y1
    set items {}
    for {set bx [expr {$x0 / $::bin}]} {$bx <= ($x1 - 1) / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= ($y1 - 1) / $::bin} {incr by} {
            if {[dict exists $bins "$layer $bx $by"]} { lappend items {*}[dict get $bins "$layer $bx $by"] }
        }
    }
    return [lsort -unique $items]
}

proc check_metal {net layer rect} {
    if {![near_edge $rect]} { return }
    set in_window 0
    foreach window [binned $::window_bins $layer $rect] {
        if {[overlap $rect $window] ne {}} { set in_window 1 }
    }
    if {!$in_window} { return }
    lassign $rect x0 y0 x1 y1
    set microns [join [lmap value $rect {micron $value}] " "]
    if {min($x1 - $x0, $y1 - $y0) > [dict get $::min_widths $layer]} {
        lappend ::metal_faults "$net $layer $microns wider than the layer's minimum width"
    }
    set in_lane 0
    foreach lane [binned $::lane_bins $layer $rect] {
        set part [overlap $rect [lrange $lane 0 3]]
        if {$part eq {}} { continue }
        set in_lane 1
        if {[lindex $lane 4] ne $net} {
            lappend ::metal_faults "$net $layer $microns in the lane of pin [lindex $lane 4]"
        } elseif {![inside $part [lindex $lane 5]]} {
            lappend ::metal_faults "$net $layer $microns off its pin's track in the lane"
        }
    }
    if {$in_lane} { incr ::lane_count } else { incr ::covered_count }
}

set min_widths [dict create]
foreach layer [dict keys $windows] {
    dict set min_widths $layer [[[[ord::get_db] getTech] findLayer $layer] getWidth]
}

# Routed wires come from the router's own shape walk, because OpenROAD's
# path walk leaves out the patches that detailed routing adds.
source tools/wire_shapes.tcl
foreach net [$block getNets] {
    set name [$net getName]
    foreach shape [wire_shapes $net] {
        check_metal $name {*}$shape
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                check_metal $name [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] via_x via_y
            foreach via_box [$via getBoxes] {
                check_metal $name [[$via_box getTechLayer] getName] \
                    [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
        }
    }
}
if {[llength $metal_faults]} {
    error "views: [llength $metal_faults] block shapes in the access windows that the abstract would not\
        stand for: [lrange $metal_faults 0 4]"
}

# Cells keep to M1 and M2 and the macros stand well inside the die, so an
# instance inside a window on its own layers is an error.
set instance_layers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $instance_layers [$master getName]]} {
        set layers {}
        foreach box [$master getObstructions] { lappend layers [[$box getTechLayer] getName] }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
            }
        }
        dict set instance_layers [$master getName] [lsort -unique $layers]
    }
    set bbox [$inst getBBox]
    set rect [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    foreach layer [dict get $instance_layers [$master getName]] {
        if {![dict exists $windows $layer]} { continue }
        foreach window [dict get $windows $layer] {
            if {[overlap $rect $window] ne {}} {
                error "views: instance [$inst getName] lies in the access window of pin [lindex $window 4]"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The writer blocks each occupied layer over the bounding box of the die, not
# over its polygon, which would close the notch to the DMA engine, and over
# the pins too. Each obstruction is therefore cut back to the L, less the
# access windows and the supply pins of its layer, and each window less its
# lanes is added as an obstruction of its own. The writer's pins are the
# placed pins, which the grades share.
set raw_lef $::env(BUILD_DIR)/views_work/vcp_bbox.lef
file mkdir [file dirname $raw_lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

# The L is cut into a frame as deep as the windows and the core inside it,
# so that the cuts stay in the frame and the core stays whole.
set frame [list \
    [list 0 0 $width_dbu $band] \
    [list 0 [expr {$height_dbu - $band}] $notch_x_dbu $height_dbu] \
    [list 0 $band $band [expr {$height_dbu - $band}]] \
    [list [expr {$width_dbu - $band}] $band $width_dbu $notch_y_dbu] \
    [list $band $band [expr {$width_dbu - $band}] $notch_y_dbu] \
    [list $band $notch_y_dbu $notch_x_dbu [expr {$height_dbu - $band}]]]

proc obstruction_rects {layer raw_rects} {
    set holes {}
    if {[dict exists $::windows $layer]} {
        foreach window [dict get $::windows $layer] { lappend holes [lrange $window 0 3] }
    }
    if {[dict exists $::supply_rects $layer]} {
        lappend holes {*}[dict get $::supply_rects $layer]
    }
    set rects {}
    foreach rect $raw_rects {
        foreach region [clip_to_l $rect $::l_dbu] {
            if {$holes eq {}} {
                lappend rects $region
                continue
            }
            foreach piece $::frame {
                set part [overlap $region $piece]
                if {$part eq {}} { continue }
                set cuts [lmap hole $holes {
                    if {[overlap $part $hole] eq {}} { continue }
                    set hole
                }]
                lappend rects {*}[subtract_rects [list $part] $cuts]
            }
        }
    }
    return $rects
}

proc window_obstruction_rects {layer} {
    set regions [lmap window [dict get $::windows $layer] { lrange $window 0 3 }]
    set holes   [lmap lane [dict get $::lanes $layer] { lrange $lane 0 3 }]
    return [subtract_rects $regions $holes]
}

set source [open $raw_lef r]
set target [open $views/vcp.lef w]
set pin ""
set in_obs 0
set skip 0
set obs_layers {}
set window_rects 0
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set skip 0 }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        puts $target $line
        continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        foreach {layer raw_rects} $obs_layers {
            puts $target "    LAYER $layer ;"
            foreach rect [obstruction_rects $layer $raw_rects] {
                puts $target [lef_rect "     " $rect]
            }
        }
        foreach layer [lsort [dict keys $windows]] {
            set rule_width [micron [dict get $min_widths $layer]]
            puts $target "    LAYER $layer DESIGNRULEWIDTH $rule_width ;"
            foreach rect [window_obstruction_rects $layer] {
                puts $target [lef_rect "     " $rect]
                incr window_rects
            }
        }
        puts $target $line
        continue
    }
    if {$in_obs} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            lappend obs_layers $layer {}
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            lset obs_layers end [concat [lindex $obs_layers end] \
                [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]]
        } else {
            error "views: unread line in the obstructions: $line"
        }
        continue
    }
    if {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$pin in $supply_nets && $layer ne $supply_layer}]
    }
    if {$pin ne "" && [regexp {^\s*(LAYER|RECT)\s} $line] && $skip} {
        if {[regexp {RECT} $line]} { incr dropped }
        continue
    }
    puts $target $line
}
close $source
close $target
puts "views: $window_count access windows on [join [lsort [dict keys $windows]] {, }], obstructed less their\
    pins' lanes in $window_rects rectangles"
puts "views: $covered_count block shapes inside the windows under their obstructions, $lane_count of the\
    pins' own nets in their lanes"
puts "views: $dropped supply pin shapes off $supply_layer left out"

# ------------------------------------------------------------------------------
# Abstract as written
# ------------------------------------------------------------------------------

# The notch is free, the signal pin shapes are the placed pins, each at the
# layer's spacing or more from the obstructions of its layer, and the supply
# pins lie on the supply layer alone.
set lef [open $views/vcp.lef r]
set in_obs 0
set pin ""
set obstructions [dict create]
set signal_shapes {}
set supply_layers {}
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { continue }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$pin in $supply_nets} { lappend supply_layers $layer }
        continue
    }
    if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} { continue }
    set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {$in_obs} {
        if {[in_notch $rect $notch_x_dbu $notch_y_dbu]} {
            error "views: obstruction $x0 $y0 $x1 $y1 lies in the notch"
        }
        dict lappend obstructions $layer $rect
    } elseif {$pin ne "" && $pin ni $supply_nets} {
        if {[in_notch $rect $notch_x_dbu $notch_y_dbu]} {
            error "views: pin shape of $pin lies in the notch"
        }
        lappend signal_shapes [list $pin $layer $rect]
    }
}
close $lef

set obs_count 0
dict for {layer rects} $obstructions { incr obs_count [llength $rects] }
if {[lsort $signal_shapes] ne [lsort $placed_shapes]} {
    error "views: the signal pin shapes of the abstract are not the placed pins"
}
foreach item $signal_shapes {
    lassign $item pin layer rect
    if {![dict exists $obstructions $layer]} { continue }
    set spacing [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
    lassign $rect x0 y0 x1 y1
    set reach [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    foreach obstruction [dict get $obstructions $layer] {
        if {[overlap $reach $obstruction] ne {}} {
            error "views: pin shape of $pin on $layer lies under an obstruction or within its spacing"
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne $supply_layer} {
    error "views: supply pins on $supply_layers, not on $supply_layer alone"
}
puts "views: $obs_count obstructions, none in the notch, [llength $signal_shapes] signal pin shapes,\
    the placed pins, at the spacing of their layer or more from them, supply pins on $supply_layer alone"
