# ==============================================================================
# check_floorplan.tcl: placed layout against the floorplan and scan targets
# ==============================================================================

# Bank arrangement to judge: the two columns, the strip with banks 1 and 3
# east of the notch line, or the tall arrangement of the compact derivative.
# Without the setting the layout is held to the columns.
set arrangement [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "columns"}]
if {$arrangement ni {columns strip tall}} {
    puts "FAIL floorplan: FLOORPLAN is columns, strip or tall, not '$arrangement'"
    exit 1
}
puts "floorplan check: $arrangement arrangement, [file tail $::env(CHECK_DEF)]"

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Routed shapes of a net as {layer box}, vias by their cut layer's neighbour
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            set layer [odb::dbWirePathShape_layer_get $::path_shape]
            lappend shapes [list [$layer getName] [box_of $shape]]
        }
    }
    return $shapes
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline's vertices come as point objects in one database build and as
# a plain list of coordinate pairs in another; both are read.
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
if {[llength [lindex $vertices 0]] == 2} {
    foreach point $vertices {
        lappend points [list [microns [lindex $point 0]] [microns [lindex $point 1]]]
    }
} else {
    for {set index 0} {$index < [$vertices size]} {incr index} {
        set point [$vertices get $index]
        lappend points [list [microns [$point getX]] [microns [$point getY]]]
    }
}
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set die    [box_of [$block getDieArea]]
set width  [lindex $die 2]
set height [lindex $die 3]
set xs [lsort -real -unique [lmap point $points { lindex $point 0 }]]
set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set notch   [list $notch_x $notch_y $width $height]
set notch_w [expr {($width - $notch_x) / $width}]
set notch_h [expr {($height - $notch_y) / $height}]

verdict outline_l [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3
        && [lsearch -exact $points [list $width $height]] < 0}] \
    [format "%d vertices, bounding box %.3f x %.3f um" [llength $points] $width $height]
# A derivative's notch keeps its size in um and may only be larger by the
# rounding to the site and row grids.
if {[info exists ::env(NOTCH_WIDTH)] && $::env(NOTCH_WIDTH) ne ""} {
    set notch_um_w [expr {$width - $notch_x}]
    set notch_um_h [expr {$height - $notch_y}]
    verdict notch_size [expr {$notch_um_w >= $::env(NOTCH_WIDTH) - 0.0005 && $notch_um_w < $::env(NOTCH_WIDTH) + 0.1
            && $notch_um_h >= $::env(NOTCH_HEIGHT) - 0.0005 && $notch_um_h < $::env(NOTCH_HEIGHT) + 0.3}] \
        [format "north-east notch %.3f um x %.3f um (at least %s x %s)" $notch_um_w $notch_um_h \
            $::env(NOTCH_WIDTH) $::env(NOTCH_HEIGHT)]
} else {
    verdict notch_size [expr {abs($notch_w - $::env(NOTCH_WIDTH_SHARE)) < 0.005
            && abs($notch_h - $::env(NOTCH_HEIGHT_SHARE)) < 0.005}] \
        [format "north-east notch %.3f W x %.3f H" $notch_w $notch_h]
}

# ------------------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------------------

set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $used / $l_area}]
verdict utilization [expr {$utilization >= $::env(UTILIZATION) - $::env(UTILIZATION_TOLERANCE)
        && $utilization <= $::env(UTILIZATION) + $::env(UTILIZATION_GROWTH)}] \
    [format "%.1f %% of the L (target %s %% less %s, placement may add %s)" $utilization \
        $::env(UTILIZATION) $::env(UTILIZATION_TOLERANCE) $::env(UTILIZATION_GROWTH)]

# ------------------------------------------------------------------------------
# Empty notch
# ------------------------------------------------------------------------------

set inside {}
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} { lappend inside "row [$row getName]" }
}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $notch]} { lappend inside "cell [$inst getName]" }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps [box_of $box] $notch]} { lappend inside "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps [box_of $box] $notch]} { lappend inside "supply [$net getName]" }
        }
    }
    foreach shape [wire_shapes $net] {
        if {[overlaps [lindex $shape 1] $notch]} { lappend inside "wire [$net getName]"; break }
    }
}
verdict notch_empty [expr {[llength $inside] == 0}] \
    [format "%d objects in the notch %s" [llength $inside] [lrange $inside 0 4]]

# ------------------------------------------------------------------------------
# Macros: bank columns and strip, queues in the channel, keep-outs
# ------------------------------------------------------------------------------

set banks  {}
set queues {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256   { lappend banks  [list [$inst getName] $inst] }
        fakeregfile_32x46 { lappend queues [list [$inst getName] $inst] }
    }
}
set banks  [lmap entry [lsort -dictionary -index 0 $banks]  { lindex $entry 1 }]
set queues [lmap entry [lsort -dictionary -index 0 $queues] { lindex $entry 1 }]
verdict macro_count [expr {[llength $banks] == 8 && [llength $queues] == 2}] \
    "[llength $banks] banks, [llength $queues] queue macros"

# Side of a macro that its signal pins stand on
proc pin_face {inst} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_of [$iterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
        if {$pin_x0 < $x0 + 0.1} {
            dict set sides west 1
        } elseif {$pin_x1 > $x1 - 0.1} {
            dict set sides east 1
        } else {
            dict set sides inside 1
        }
    }
    if {![dict size $sides]} { return "no side" }
    join [lsort [dict keys $sides]] " and "
}

# Even banks form the west column, mirrored so that their pins face east;
# odd banks the east column as drawn, pins facing west. Bank 2r and 2r+1 make
# row r from the south. In the strip arrangement banks 1 and 3 stand as drawn
# in the strip at its east core edge instead, and face the channel, which
# widens to them below the notch.
# In the tall arrangement the east column keeps EAST_BANKS banks at the
# east edge below the notch, and the odd banks above them stack on the west
# column from row 4, mirrored.
set east_banks   [expr {$arrangement eq "tall" ? $::env(EAST_BANKS) : 4}]
set column_sizes [expr {$arrangement eq "strip" ? {west 4 east 2 strip 2} : [list west [expr {8 - $east_banks}] east $east_banks strip 0]}]
set bank_height  [expr {[llength $banks] ? [microns [[[lindex $banks 0] getMaster] getHeight]] : 0.0}]
set row_pitch    [expr {$bank_height + $::env(BANK_GAP)}]
set problems {}
set columns [dict create west {} east {} strip {}]
foreach bank $banks {
    set index [lsearch -exact $banks $bank]
    set row [expr {$index / 2}]
    set west_side [expr {$index % 2 == 0}]
    if {!$west_side && $row >= $east_banks} {
        set row [expr {4 + $row - $east_banks}]
        set west_side 1
    }
    set name [$bank getName]
    set box [box_of [$bank getBBox]]
    set want [expr {$west_side ? "MY" : "R0"}]
    set facing [expr {$west_side ? "east" : "west"}]
    if {[$bank getOrient] ne $want} { lappend problems "$name [$bank getOrient] not $want" }
    if {[pin_face $bank] ne $facing} { lappend problems "$name pins on the [pin_face $bank], not $facing" }
    if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name not fixed" }
    if {$west_side} {
        set column west
    } elseif {$arrangement eq "strip" && $row < 2} {
        set column strip
    } else {
        set column east
    }
    if {$column eq "strip" || ($arrangement eq "tall" && $column eq "east")} {
        if {[lindex $box 0] < $notch_x - 0.001} { lappend problems "$name west of the notch line" }
        if {[lindex $box 3] > $notch_y + 0.001} { lappend problems "$name above the notch height" }
    } elseif {[lindex $box 2] > $notch_x + 0.001} {
        lappend problems "$name east of the notch line"
    }
    if {$arrangement in {strip tall}} {
        set bottom [expr {$::env(BANK_BOTTOM) + $row * $row_pitch}]
        if {abs([lindex $box 1] - $bottom) > 0.001} {
            lappend problems [format "%s at y %.3f, not row %d at %.3f" $name [lindex $box 1] $row $bottom]
        }
        if {[overlaps $box $notch]} { lappend problems "$name in the notch" }
    }
    dict lappend columns $column [list $row $name $box]
}
set west_boxes [lmap entry [dict get $columns west] { lindex $entry 2 }]
set east_boxes [lmap entry [dict get $columns east] { lindex $entry 2 }]
set sized 1
dict for {column size} $column_sizes {
    if {[llength [dict get $columns $column]] != $size} { set sized 0 }
}

set channel_west 0.0
set channel_east 0.0
set strip_west   0.0
set strip_east   0.0
set core_east    [lindex [box_of [$block getCoreArea]] 2]
set gaps {}
if {$sized} {
    dict for {column entries} $columns {
        if {![llength $entries]} continue
        set xs [lsort -real -unique [lmap entry $entries { format %.3f [lindex $entry 2 0] }]]
        if {[llength $xs] != 1} { lappend problems "$column column not aligned: x $xs" }
        for {set next 1} {$next < [llength $entries]} {incr next} {
            lassign [lindex $entries [expr {$next - 1}]] lower_row - lower_box
            lassign [lindex $entries $next] row - box
            set gap [expr {[lindex $box 1] - [lindex $lower_box 3]}]
            if {$column eq "west"} { lappend gaps [format %.3f $gap] }
            if {$gap < $::env(BANK_GAP) - 0.001} {
                lappend problems [format "%s rows %d and %d %.3f um apart" $column $lower_row $row $gap]
            }
        }
    }
    foreach entry [concat [dict get $columns east] [dict get $columns strip]] {
        lassign $entry row name box
        if {abs([lindex $west_boxes $row 1] - [lindex $box 1]) > 0.001} {
            lappend problems "bank row $row not level"
        }
    }
    set channel_west [tcl::mathfunc::max {*}[lmap box $west_boxes { lindex $box 2 }]]
    set channel_east [tcl::mathfunc::min {*}[lmap box $east_boxes { lindex $box 0 }]]
    if {$channel_east <= $channel_west} { lappend problems "the columns do not face across a channel" }
} elseif {$arrangement eq "strip"} {
    lappend problems "no west column of four, east column of two and strip of two banks"
} else {
    lappend problems "no two columns of four banks"
}

# Strip banks are judged at the east edge of the strip only.
if {$arrangement eq "strip" && [info exists ::env(BANK_STRIP_ALIGN)] && $::env(BANK_STRIP_ALIGN) ne "east"} {
    lappend problems "BANK_STRIP_ALIGN $::env(BANK_STRIP_ALIGN) not judged, only east"
}

# Strip banks end BANK_STRIP_INSET inside the core edge, within one site,
# and no other bank stands between them and the channel
if {$sized && $arrangement eq "strip"} {
    set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    set strip_boxes [lmap entry [dict get $columns strip] { lindex $entry 2 }]
    set strip_west [tcl::mathfunc::min {*}[lmap box $strip_boxes { lindex $box 0 }]]
    set strip_east [tcl::mathfunc::max {*}[lmap box $strip_boxes { lindex $box 2 }]]
    foreach entry [dict get $columns strip] {
        lassign $entry row name box
        lassign $box x0 y0 x1 y1
        set inset [expr {[info exists ::env(BANK_STRIP_INSET)] ? $::env(BANK_STRIP_INSET) : 0.0}]
        set edge [expr {$core_east - $inset}]
        if {$x1 > $edge + 0.001 || $x1 < $edge - $site_width + 0.001} {
            lappend problems [format "%s east edge %.3f, core edge %.3f less %.3f" $name $x1 $core_east $inset]
        }
        foreach other $banks {
            if {[overlaps [box_of [$other getBBox]] [list $channel_west $y0 $x0 $y1]]} {
                lappend problems "[$other getName] between the channel and $name"
            }
        }
    }

    # The soft blockage of the columns arrangement must be gone.
    set bank_east [tcl::mathfunc::max {*}[lmap box $east_boxes { lindex $box 2 }]]
    foreach blockage [$block getBlockages] {
        lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
        if {[overlaps [list $x0 $y0 $x1 $y1] [list $bank_east 0 $width $notch_y]]} {
            lappend problems [format "blockage x %.2f to %.2f, y %.2f to %.2f in the strip" $x0 $x1 $y0 $y1]
        }
    }
}

# The tall arrangement's east column ends BANK_STRIP_INSET inside the core
# edge, within one site, as the strip banks do.
if {$sized && $arrangement eq "tall"} {
    set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    foreach entry [dict get $columns east] {
        lassign $entry row name box
        set edge [expr {$core_east - $::env(BANK_STRIP_INSET)}]
        if {[lindex $box 2] > $edge + 0.001 || [lindex $box 2] < $edge - $site_width + 0.001} {
            lappend problems [format "%s east edge %.3f, core edge %.3f less %.3f" $name [lindex $box 2] \
                $core_east $::env(BANK_STRIP_INSET)]
        }
    }
}

if {$arrangement eq "tall"} {
    verdict bank_columns [expr {[llength $problems] == 0}] \
        [format "west MY rows 0 to %d, east R0 rows 0 to %d at the core edge below the notch,\
            channel x %.2f to %.2f (%.2f um), gaps %s um %s" [expr {7 - $east_banks}] [expr {$east_banks - 1}] \
            $channel_west $channel_east [expr {$channel_east - $channel_west}] $gaps [lrange $problems 0 4]]
} elseif {$arrangement eq "columns"} {
    verdict bank_columns [expr {[llength $problems] == 0}] \
        [format "west MY, east R0, channel x %.2f to %.2f (%.2f um), gaps %s um %s" $channel_west $channel_east \
            [expr {$channel_east - $channel_west}] $gaps [lrange $problems 0 4]]
} else {
    verdict bank_strip [expr {[llength $problems] == 0}] \
        [format "west MY, east R0 rows 2 and 3, strip R0 rows 0 and 1 at x %.2f to %.2f (core edge %.2f),\
            channel x %.2f to %.2f (%.2f um) and to %.2f below the notch, rows from y %.3f every %.3f um,\
            no blockage in the strip %s" $strip_west $strip_east $core_east $channel_west $channel_east \
            [expr {$channel_east - $channel_west}] $strip_west $::env(BANK_BOTTOM) $row_pitch \
            [lrange $problems 0 4]]
}

# The queue macros stand in the middle of the channel between the columns,
# core 0 to 3 at 0.75 H and core 4 to 7 at 0.25 H, pins toward the east half
# of the channel. With QUEUE_SOUTH_WIDE in the strip arrangement the south
# one stands in the middle of the channel widened below the notch. Their
# supply reach is the power grid check's.
set problems {}
set south_wide [expr {$arrangement eq "strip" && [info exists ::env(QUEUE_SOUTH_WIDE)] && $::env(QUEUE_SOUTH_WIDE)}]
set core_west [lindex [box_of [$block getCoreArea]] 0]
set core_margin [expr {$core_west - [lindex $die 0]}]
foreach queue $queues center $::env(QUEUE_SHARES) {
    set east [expr {$south_wide && $center < 0.5 ? $strip_west : $channel_east}]
    lassign [box_of [$queue getBBox]] x0 y0 x1 y1
    if {$arrangement eq "tall" && $y1 > $notch_y} {
        set east [expr {$notch_x - $core_margin}]
    }
    set channel_middle [expr {($channel_west + $east) / 2}]
    if {[$queue getOrient] ne "MY"} { lappend problems "[$queue getName] [$queue getOrient] not MY" }
    if {[$queue getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$queue getName] not fixed" }
    if {$x0 < $channel_west || $x1 > $east} { lappend problems "[$queue getName] outside the channel" }
    if {abs(($x0 + $x1) / 2 - $channel_middle) > 1.0} {
        lappend problems [format "%s %.2f um off the channel middle" [$queue getName] [expr {($x0 + $x1) / 2 - $channel_middle}]]
    }
    set middle [expr {($y0 + $y1) / 2 / $height}]
    if {abs($middle - $center) > 0.02} { lappend problems "[$queue getName] at [format %.3f $middle] H, not $center" }
}
set placement [expr {$arrangement eq "strip" ? "in the channel middle between the columns" : "in the channel middle"}]
if {$south_wide} {
    set placement "in the channel middle, the south one in the middle of the widened south channel,"
}
if {$arrangement eq "tall"} {
    set placement "in the middle of the channel beside them, west of the notch line,"
}
verdict queue_macros [expr {[llength $problems] == 0}] \
    "$placement at [join $::env(QUEUE_SHARES) { H and }] H [lrange $problems 0 4]"

set halo $::env(MACRO_HALO)
set close {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of [$inst getBBox]]
    foreach macro $macros {
        lassign [box_of [$macro getBBox]] x0 y0 x1 y1
        set keep_out [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] \
                           [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
        if {[overlaps $box $keep_out]} { lappend close [$inst getName]; break }
    }
}
verdict keep_out [expr {[llength $close] == 0}] \
    "[llength $close] cells within $halo um of a macro [lrange $close 0 4]"

# ------------------------------------------------------------------------------
# Pins against the pin order
# ------------------------------------------------------------------------------

set marks [dict create die_width $width die_height $height notch_x $notch_x notch_y $notch_y \
    bank_west [lindex $west_boxes 0 0] bank_east [lindex $east_boxes 0 2] \
    channel_west $channel_west channel_east $channel_east]

proc mark_value {text marks} {
    dict for {name value} $marks {
        set text [string map [list $name $value] $text]
    }
    expr $text
}

proc expand_ports {word} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
        return [list $word]
    }
    set step [expr {$first <= $last ? 1 : -1}]
    set ports {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

set groups {}
set handle [open $::env(PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "edge"} {
        lappend groups [list [lindex $line 1] [mark_value [lindex $line 2] $marks] \
            [mark_value [lindex $line 3] $marks] [lrange $line 4 end] {}]
        continue
    }
    set last [lindex $groups end]
    lset groups end 4 [concat [lindex $last 4] [expand_ports $line]]
}
close $handle

set problems {}
set listed 0
foreach group $groups {
    lassign $group side from to layers ports
    set previous ""
    foreach port $ports {
        incr listed
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { lappend problems "$port missing"; continue }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} { lappend problems "$port has [llength $pins] pins"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_of $box] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        switch $side {
            west  { set edge_ok [expr {$x0 < 0.01}];             set along $y }
            east  { set edge_ok [expr {$x1 > $width - 0.01}];    set along $y }
            south { set edge_ok [expr {$y0 < 0.01}];             set along $x }
            north { set edge_ok [expr {$y1 > $height - 0.01}];   set along $x }
        }
        if {!$edge_ok} { lappend problems "$port not on the $side edge" }
        if {$along < min($from, $to) - 0.2 || $along > max($from, $to) + 0.2} {
            lappend problems "$port at [format %.2f $along] outside $from to $to"
        }
        if {$layer ni $layers} { lappend problems "$port on $layer" }
        if {$previous ne "" && ($along - $previous) * ($to > $from ? 1 : -1) < -0.1} {
            lappend problems "$port out of order"
        }
        set previous $along
    }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
verdict pin_sides [expr {[llength $problems] == 0 && $listed == $signal_ports}] \
    "$listed of $signal_ports signal ports by the pin order [lrange $problems 0 4]"

# Sides by port name, whatever the pin order says
set rules {
    {core_*                 west  {}}
    {ld_*                   south {}}
    {st_*                   south {}}
    {axi_*                  north west_of_notch}
    {clk                    north west_of_notch}
    {rst_n                  north west_of_notch}
    {scan_*                 east  below_notch}
}

# East pins stay off the stretch beside each strip bank and its halo, since
# the bank blocks M1 to M4 out to the core edge.
set beside_strip {}
if {$arrangement in {strip tall}} {
    foreach entry [dict get $columns [expr {$arrangement eq "strip" ? "strip" : "east"}]] {
        lassign $entry row name box
        lassign $box x0 y0 x1 y1
        lappend beside_strip [list $name [expr {$y0 - $halo + 0.001}] [expr {$y1 + $halo - 0.001}]]
    }
}

set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach entry $rules {
        if {[string match [lindex $entry 0] $name]} { set rule $entry; break }
    }
    if {$rule eq ""} { lappend problems "$name has no side"; continue }
    lassign $rule pattern side where
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_of $box] x0 y0 x1 y1
            switch $side {
                west  { set ok [expr {$x0 < 0.01}] }
                east  { set ok [expr {$x1 > $width - 0.01}] }
                south { set ok [expr {$y0 < 0.01}] }
                north { set ok [expr {$y1 > $height - 0.01}] }
            }
            if {$where eq "west_of_notch" && $x1 > $notch_x} { set ok 0 }
            if {$where eq "below_notch" && $y1 > $notch_y} { set ok 0 }
            if {!$ok} { lappend problems "$name at [format {%.2f %.2f} $x0 $y0], not $side $where" }
            if {$side eq "east"} {
                foreach entry $beside_strip {
                    lassign $entry bank low high
                    if {$y1 > $low && $y0 < $high} {
                        lappend problems "$name at [format {%.2f %.2f} $x0 $y0], beside $bank"
                    }
                }
            }
        }
    }
    incr counted
}
set scan_side [expr {$arrangement in {strip tall} ? "scan east below it and clear of the banks at the edge" : "scan east below it"}]
verdict pin_rules [expr {[llength $problems] == 0 && $counted > 0}] "$counted ports: core west, load and store south,\
    AXI, clocks and resets north west of the notch, $scan_side [lrange $problems 0 4]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Loads of a net through buffers and inverters, as {iterm ITERM} or {bterm
# BTERM}, since a repaired net may hold them. Repair also puts clock
# inverters (CKINVDC) on data nets.
proc scan_loads {net} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                lappend loads [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list bterm $bterm] }
        }
    }
    return $loads
}

# The next stage of a chain: an SI or lockup input, or a scan output
proc chain_loads {net} {
    set found {}
    foreach load [scan_loads $net] {
        lassign $load kind object
        if {$kind eq "bterm"} {
            if {[string match scan_out* [$object getName]]} { lappend found $load }
            continue
        }
        set pin [[$object getMTerm] getName]
        set master [[[$object getInst] getMaster] getName]
        if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} { lappend found $load }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDFL)} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}

set problems {}
set lengths {}
set lockups 0
set traced [dict create]
set scan_en_loads [scan_loads [[$block findBTerm scan_en] getNet]]
set enabled {}
foreach load $scan_en_loads {
    lassign $load kind object
    if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SE"} {
        dict set enabled [[$object getInst] getName] 1
    }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { lappend problems "scan_in\[$chain\] missing"; continue }
    set net [$bterm getNet]
    set length 0
    set port ""
    set ended 0
    set first ""
    set last ""
    set chain_lockups 0
    for {set step 0} {$step < 100000} {incr step} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain forks or stops after $length flops ([llength $loads] loads)"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "bterm"} {
            if {[$load getName] ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at [$load getName]" }
            set ended 1
            break
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match DLL* $master]} {
            incr lockups
            incr chain_lockups
            set net [[$inst findITerm Q] getNet]
            set port "lockup"
            continue
        }
        if {$pin ne "SI"} { lappend problems "chain $chain reaches [$inst getName]/$pin"; break }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$port eq "clk" && $clock eq "axi_clk"} {
            lappend problems "chain $chain passes from clk to axi_clk without a lockup at [$inst getName]"
        }
        set port $clock
        if {![dict exists $scan_flops [$inst getName]]} { lappend problems "[$inst getName] is no scan flop"; break }
        if {[dict get $scan_flops [$inst getName]]} { lappend problems "[$inst getName] in two chains"; break }
        dict set scan_flops [$inst getName] 1
        if {![dict exists $enabled [$inst getName]]} { lappend problems "[$inst getName] SE not on scan_en" }
        incr length
        if {$first eq ""} { set first [$inst getName] }
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { lappend problems "chain $chain open at [$inst getName]"; break }
    }
    lappend lengths $length
    dict set traced $chain [list $length $chain_lockups [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
set unchained [llength [lmap {name used} $scan_flops { expr {$used ? [continue] : $name} }]]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict scan_flops [expr {[llength $plain] == 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
verdict scan_chains [expr {[llength $problems] == 0 && $unchained == 0 && $spread >= 0 && $spread <= 1
        && [llength $lengths] == $::env(SCAN_CHAINS)}] \
    "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, $unchained flops in none, $lockups lockup latches [lrange $problems 0 4]"

# Chains against the list that scan stitching wrote
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(BUILD_DIR)/scan_chains.txt"}]
set problems {}
set listed 0
if {![file readable $chain_file]} {
    lappend problems "cannot read $chain_file"
} else {
    set handle [open $chain_file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 6} { lappend problems "unparsed line '$line'"; continue }
        lassign $line chain length chain_lockups inverting first last
        incr listed
        set want [list $length $chain_lockups [string map {\\ {}} $first] [string map {\\ {}} $last]]
        if {![dict exists $traced $chain]} { lappend problems "chain $chain not traced"; continue }
        if {[dict get $traced $chain] ne $want} {
            lappend problems "chain $chain traced as {[dict get $traced $chain]}, listed as {$want}"
        }
    }
    close $handle
}
verdict scan_chain_list [expr {[llength $problems] == 0 && $listed == $::env(SCAN_CHAINS)}] \
    "$listed chains in [file tail $chain_file] match length, lockups, first and last flop [lrange $problems 0 2]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
proc layer_number {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
set top_signal [layer_number M7]
set problems {}
foreach variable {SIGNAL_LAYERS CLOCK_LAYERS} {
    lassign [split $::env($variable) -] low_layer high_layer
    if {[layer_number $low_layer] < [layer_number M1] || [layer_number $high_layer] > $top_signal} {
        lappend problems "$variable $::env($variable) outside M1 to M7"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend problems "pin [$bterm getName]" }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set shapes [wire_shapes $net]
    if {![llength $shapes]} continue
    incr routed
    foreach shape $shapes {
        if {[layer_number [lindex $shape 0]] > $top_signal} {
            lappend problems "net [$net getName] on [lindex $shape 0]"
            break
        }
    }
}
set supply_layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { lappend problems "no $name"; continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} { lappend problems "no supply mesh on $layer" }
}
verdict routing_layers [expr {[llength $problems] == 0}] \
    "signals $::env(SIGNAL_LAYERS), clocks $::env(CLOCK_LAYERS), $routed routed nets, supply on [lsort [dict keys $supply_layers]] [lrange $problems 0 4]"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
