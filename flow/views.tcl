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

set notch_x $width
set notch_y $height
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [expr {[lindex $point 0] / double($dbu)}]
    set y [expr {[lindex $point 1] / double($dbu)}]
    if {$x > 0 && $x < $width}  { set notch_x $x }
    if {$y > 0 && $y < $height} { set notch_y $y }
}
if {$notch_x == $width || $notch_y == $height} {
    error "views: the die of 9_final.odb has no notch"
}
set l_rects [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
puts [format "views: L of %.3f by %.3f um, notch from x %.3f and y %.3f" $width $height $notch_x $notch_y]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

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

proc micron {value} {
    regsub {\.?0+$} [format %.3f $value] {} text
    return $text
}

proc in_notch {rect notch_x notch_y} {
    lassign $rect x0 y0 x1 y1
    expr {$x1 > $notch_x && $y1 > $notch_y}
}

# The writer blocks each occupied layer over the bounding box of the die, not
# over its polygon, which would close the notch to the DMA engine. Each
# obstruction is therefore cut back to the two rectangles of the L.
set raw_lef $::env(BUILD_DIR)/views_work/vcp_bbox.lef
file mkdir [file dirname $raw_lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

set source [open $raw_lef r]
set target [open $views/vcp.lef w]
set in_obs 0
set cut 0
set pin_rects 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        set rect [list $x0 $y0 $x1 $y1]
        if {$in_obs} {
            set parts [clip_to_l $rect $l_rects]
            if {[llength $parts] != 1 || [lindex $parts 0] ne $rect} { incr cut }
            foreach part $parts {
                puts $target [format "%sRECT  %s ;" $indent [join [lmap value $part {micron $value}] " "]]
            }
            continue
        }
        incr pin_rects
        if {[in_notch $rect $notch_x $notch_y]} {
            error "views: pin shape $rect lies in the notch"
        }
    }
    puts $target $line
}
close $source
close $target
puts "views: $cut obstructions cut back to the L, $pin_rects pin shapes outside the notch"

# Every obstruction written must now clear the notch.
set lef [open $views/vcp.lef r]
set in_obs 0
set obs_rects 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        incr obs_rects
        if {[in_notch [list $x0 $y0 $x1 $y1] $notch_x $notch_y]} {
            error "views: obstruction $x0 $y0 $x1 $y1 lies in the notch"
        }
    }
}
close $lef
puts "views: $obs_rects obstructions, none in the notch"
