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
# pin, and two tracks to either side. A top wire can then come in on the
# pin's own track and keep the wide-metal spacing from the obstruction.
set access_tracks 2
set windows [dict create]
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
            set layer  [[$box getTechLayer] getName]
            set margin [expr {$access_tracks * [[$box getTechLayer] getPitch]}]
            set rect   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign $rect x0 y0 x1 y1
            if {$x0 == 0} {
                set window [list 0 [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            } elseif {$x1 == $width_dbu} {
                set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}]]
            } elseif {$y0 == 0} {
                set window [list [expr {$x0 - $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            } elseif {$y1 == $height_dbu} {
                set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] $y1]
            } else {
                error "views: pin [$bterm getName] does not touch an outer edge of the die"
            }
            foreach part [clip_to_l $window $l_dbu] {
                dict lappend windows $layer [list {*}$part [$bterm getName]]
            }
            incr window_count
        }
    }
}

# Windows by layer and by bins of 2 um, for the search below
set bin 2000
set window_bins [dict create]
set band 0
dict for {layer list} $windows {
    foreach window $list {
        lassign $window x0 y0 x1 y1
        set band [expr {max($band, min($x1, $y1, $width_dbu - $x0, $height_dbu - $y0))}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
                dict lappend window_bins "$layer $bx $by" $window
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Block metal inside the windows
# ------------------------------------------------------------------------------

# Metal of the pin's own net becomes part of the pin, and metal of any other
# net stays obstructed, so that a top wire can neither short to it nor pass
# over the pin's own wire.
set pin_extensions [dict create]
set kept_metal [dict create]
set kept_count 0

proc near_edge {rect} {
    lassign $rect x0 y0 x1 y1
    expr {$x0 < $::band || $y0 < $::band || $x1 > $::width_dbu - $::band || $y1 > $::height_dbu - $::band}
}

proc sort_into_windows {net layer rect} {
    if {![near_edge $rect]} { return }
    lassign $rect x0 y0 x1 y1
    set own {}
    set other {}
    for {set bx [expr {$x0 / $::bin}]} {$bx <= ($x1 - 1) / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= ($y1 - 1) / $::bin} {incr by} {
            if {![dict exists $::window_bins "$layer $bx $by"]} { continue }
            foreach window [dict get $::window_bins "$layer $bx $by"] {
                set part [overlap $rect $window]
                if {$part eq {}} { continue }
                if {[lindex $window 4] eq $net} {
                    lappend own $part
                } else {
                    lappend other $part
                }
            }
        }
    }
    foreach part [lsort -unique $own] {
        dict lappend ::pin_extensions "$net $layer" $part
    }

    # Wire of a pin's net that reaches into a neighbour's window stays with
    # its own pin where the two windows overlap.
    foreach part [lsort -unique $other] {
        foreach piece [subtract_rects [list $part] $own] {
            dict lappend ::kept_metal $layer $piece
            incr ::kept_count
        }
    }
}

# Routed wires come from the router's own shape walk, because OpenROAD's
# path walk leaves out the patches that detailed routing adds.
source tools/wire_shapes.tcl
foreach net [$block getNets] {
    set name [$net getName]
    foreach shape [wire_shapes $net] {
        sort_into_windows $name {*}$shape
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                sort_into_windows $name [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            lassign [$box getViaXY] via_x via_y
            foreach via_box [$via getBoxes] {
                sort_into_windows $name [[$via_box getTechLayer] getName] \
                    [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
            }
        }
    }
}

# Cells keep to M1 and M2 and the macros stand well inside the die, so an
# instance inside a window on its own layers is an error, not kept metal.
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
# access windows and the supply pins of its layer, and the metal kept in the
# windows is added back.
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
    if {[dict exists $::kept_metal $layer]} {
        lappend rects {*}[dict get $::kept_metal $layer]
    }
    return $rects
}

set source [open $raw_lef r]
set target [open $views/vcp.lef w]
set pin ""
set in_obs 0
set skip 0
set obs_layers {}
set extended 0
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
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] &&
        [dict exists $pin_extensions "$pin $layer"]} {
        set pin_rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        set parts [lsort -unique [dict get $pin_extensions "$pin $layer"]]
        foreach part $parts {
            set covered [inside $part $pin_rect]
            foreach other $parts {
                if {$other ne $part && [inside $part $other]} { set covered 1 }
            }
            if {!$covered} {
                puts $target [lef_rect $indent $part]
                incr extended
            }
        }
        dict unset pin_extensions "$pin $layer"
    }
}
close $source
close $target
puts "views: $window_count access windows, $kept_count pieces of other nets kept obstructed in them,\
    $extended pin shapes added from the pins' own wires"
puts "views: $dropped supply pin shapes off $supply_layer left out"

# ------------------------------------------------------------------------------
# Abstract as written
# ------------------------------------------------------------------------------

# The notch is free, every signal pin shape is clear of the obstructions of
# its layer, and the supply pins lie on the supply layer alone.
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
foreach item $signal_shapes {
    lassign $item pin layer rect
    if {![dict exists $obstructions $layer]} { continue }
    foreach obstruction [dict get $obstructions $layer] {
        if {[overlap $rect $obstruction] ne {}} {
            error "views: pin shape of $pin on $layer lies under an obstruction"
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne $supply_layer} {
    error "views: supply pins on $supply_layers, not on $supply_layer alone"
}
puts "views: $obs_count obstructions, none in the notch, [llength $signal_shapes] signal pin shapes clear of them,\
    supply pins on $supply_layer alone"
