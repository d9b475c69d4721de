# ==============================================================================
# floorplan.tcl: L outline, macros, taps and pins of vcp
# ==============================================================================

source flow/load.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set site        [[[ord::get_db] findMaster $::env(TAP_CELL)] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# Cell area counts the scan flops that replace the plain ones after this step.
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set height      $::env(DIE_HEIGHT)
set notch_share [expr {$::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE)}]
set tap_master  [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area    [expr {[microns [$tap_master getWidth]] * $row_height}]
set rows        [expr {int($height / $row_height)}]

if {$::env(DIE_WIDTH) ne ""} {
    set width $::env(DIE_WIDTH)
} else {
    set width 100.0
    for {set pass 0} {$pass < 4} {incr pass} {
        set taps  [expr {$rows * (ceil($width / $::env(TAP_DISTANCE)) + 2)}]
        set total [expr {$cell_area + $macro_area + $taps * $tap_area}]
        set width [expr {$total / ($::env(UTILIZATION) / 100.0) / ($height * (1.0 - $notch_share))}]
    }
    set width [expr {ceil($width / $site_width) * $site_width}]
}
set notch_x [snap [expr {$width  * (1.0 - $::env(NOTCH_WIDTH_SHARE))}] $site_width]
set notch_y [snap [expr {$height * (1.0 - $::env(NOTCH_HEIGHT_SHARE))}] $row_height]

# A derivative keeps the DMA engine's notch at its size in um, rounded out to
# the site and row grids, whatever its own width and height.
if {$::env(NOTCH_WIDTH) ne ""} {
    set notch_x [expr {floor(($width  - $::env(NOTCH_WIDTH))  / $site_width + 1e-6) * $site_width}]
    set notch_y [expr {floor(($height - $::env(NOTCH_HEIGHT)) / $row_height + 1e-6) * $row_height}]
}

# The core stays a margin inside the die, so that the edge rails keep their
# vias to the straps.
set margin_x [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set die  [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core [list $margin_x $margin_y  [expr {$width - $margin_x}] $margin_y \
    [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
    [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] \
    $margin_x [expr {$height - $margin_y}]]
initialize_floorplan -site [$site getName] -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: W %.3f H %.3f, notch from x %.3f y %.3f" $width $height $notch_x $notch_y]
puts [format "netlist: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Register banks: two columns facing across the logic
# ------------------------------------------------------------------------------

# The west column is mirrored and the east column as drawn, so that every
# bank pin faces one wide channel. Selection, operand registers, lanes and
# write-back all sit in that channel, and no bus crosses a bank on M6. Both
# columns stand west of the notch line.
set banks {}
set queues {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256   { lappend banks  [$inst getName] }
        fakeregfile_32x46 { lappend queues [$inst getName] }
    }
}
set banks  [lsort -dictionary $banks]
set queues [lsort -dictionary $queues]

set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_west   [snap $::env(BANK_WEST) $site_width]
set bank_east   [expr {floor(($notch_x - $margin_x) / $site_width) * $site_width}]
set bank_east_x [expr {$bank_east - $bank_width}]

# In the strip arrangement the lower two banks of the east column stand in
# the strip east of the banks instead, as drawn, so that their pins face the
# channel, which then widens to them below the notch.
set strip_east [expr {floor(($width - $margin_x) / $site_width) * $site_width}]
switch $::env(BANK_STRIP_ALIGN) {
    east  { set strip_x [expr {$strip_east - $bank_width - $::env(BANK_STRIP_INSET)}] }
    notch { set strip_x [expr {ceil(($notch_x + $::env(MACRO_HALO)) / $site_width) * $site_width}] }
    default { error "BANK_STRIP_ALIGN is east or notch, not $::env(BANK_STRIP_ALIGN)" }
}

# In the tall arrangement of the compact derivative the whole east column
# stands below the notch, at the east edge like the strip banks, and the
# channel runs the full height of both columns.
if {$::env(FLOORPLAN) ni {columns strip tall}} {
    error "FLOORPLAN is columns, strip or tall, not $::env(FLOORPLAN)"
}
if {$::env(FLOORPLAN) eq "tall"} {
    set bank_east_x $strip_x
    set bank_east   [expr {$strip_x + $bank_width}]
}

# The tall arrangement may keep fewer than four banks in the east column
# (EAST_BANKS). The odd banks above them then stack on the west column.
set east_banks [expr {$::env(FLOORPLAN) eq "tall" ? $::env(EAST_BANKS) : 4}]
set west_rows  0
set east_rows  0
set index 0
foreach bank $banks {
    set row [expr {$index / 2}]
    if {$index % 2 == 1 && $row >= $east_banks} {
        set row [expr {4 + $row - $east_banks}]
    }
    set y [expr {$::env(BANK_BOTTOM) + $row * ($bank_height + $::env(BANK_GAP))}]
    if {$index % 2 == 0 || $row >= 4} {
        place_macro -macro_name $bank -location [list $bank_west $y] -orientation MY -exact
        set west_rows [expr {max($west_rows, $row + 1)}]
    } elseif {$::env(FLOORPLAN) eq "strip" && $row < 2} {
        place_macro -macro_name $bank -location [list $strip_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name $bank -location [list $bank_east_x $y] -orientation R0 -exact
        set east_rows [expr {max($east_rows, $row + 1)}]
    }
    incr index
}
set bank_top     [expr {$::env(BANK_BOTTOM) + $west_rows * $bank_height + ($west_rows - 1) * $::env(BANK_GAP)}]
set east_top     [expr {$::env(BANK_BOTTOM) + $east_rows * $bank_height + ($east_rows - 1) * $::env(BANK_GAP)}]
set channel_west [expr {$bank_west + $bank_width}]
set channel_east $bank_east_x
if {$bank_top > $height - $margin_y - $::env(MACRO_HALO)} {
    error [format "bank column up to y %.3f does not fit under H %.3f" $bank_top $height]
}
if {$::env(FLOORPLAN) eq "tall" && $east_top > $notch_y - $margin_y - $::env(MACRO_HALO)} {
    error [format "east column up to y %.3f does not fit under the notch at y %.3f" $east_top $notch_y]
}
puts [format "banks: columns at x %.3f and %.3f, channel %.3f um, top %.3f" \
    $bank_west $bank_east_x [expr {$channel_east - $channel_west}] $bank_top]

# ------------------------------------------------------------------------------
# Queue macros: in the channel, between their cores' pin groups
# ------------------------------------------------------------------------------

# The middle of the channel is the only place clear of bank pins. Pins face
# east, away from the core ports, whose nets reach them over the west banks.
# Each macro is centred between the banks that face it across its rows, so
# that with QUEUE_SOUTH_WIDE in the strip arrangement the south one stands in
# the middle of the channel widened below the notch.
# Above the east column of the tall arrangement the channel ends at the
# notch line, and above the west column at the core's west edge.
proc channel_edges {y0 y1} {
    set west 0.0
    set east 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        set box [$inst getBBox]
        if {[microns [$box yMax]] <= $y0 || [microns [$box yMin]] >= $y1} continue
        if {[$inst getOrient] eq "MY"} {
            set west [expr {max($west, [microns [$box xMax]])}]
        } else {
            set east [expr {min($east, [microns [$box xMin]])}]
        }
    }
    if {$::env(FLOORPLAN) eq "tall" && $y1 > $::notch_y} {
        if {$west == 0.0} {
            set west [microns [[[ord::get_db_block] getCoreArea] xMin]]
        }
        set east [expr {min($east, $::notch_x - $::margin_x)}]
    }
    if {$west == 0.0 || $east == 1e9} {
        error [format "no bank on both sides of y %.3f to %.3f" $y0 $y1]
    }
    list $west $east
}

set queue_width  [microns [[[ord::get_db] findMaster fakeregfile_32x46] getWidth]]
set queue_height [microns [[[ord::get_db] findMaster fakeregfile_32x46] getHeight]]
foreach queue $queues share $::env(QUEUE_SHARES) {
    set y [snap [expr {$share * $height - $queue_height / 2}] 0.048]
    lassign [channel_edges $y [expr {$y + $queue_height}]] west east
    if {!$::env(QUEUE_SOUTH_WIDE)} {
        set east [expr {min($east, $channel_east)}]
    }
    set x [snap [expr {($west + $east - $queue_width) / 2}] $site_width]
    place_macro -macro_name $queue -location [list $x $y] -orientation MY -exact
    puts [format "queue %s: x %.3f to %.3f, channel x %.3f to %.3f, %.3f um from its middle" $queue \
        $x [expr {$x + $queue_width}] $west $east [expr {$x + $queue_width / 2 - ($west + $east) / 2}]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Strip east of the banks
# ------------------------------------------------------------------------------

# Cells east of the bank column would reach the channel across the east banks,
# where M6 is the only horizontal layer. The strip is kept free of cells and
# holds only the scan pins. The blockage is soft, so that its taps stay legal.
# In the strip arrangement only the rows behind banks that stand at the
# notch line are kept free.
set blocked_west [expr {$bank_east + $::env(MACRO_HALO)}]
set blocked_top  $notch_y
if {$::env(FLOORPLAN) in {strip tall}} {
    set blocked_west [expr {$strip_x + $bank_width + $::env(MACRO_HALO)}]
    set blocked_top  [expr {min($notch_y, $::env(BANK_BOTTOM) + 2 * $bank_height + $::env(BANK_GAP) + $::env(MACRO_HALO))}]
}
if {$blocked_west < $width - $margin_x - 1.0} {
    set blockage [odb::dbBlockage_create $block [expr {round($blocked_west * $dbu)}] 0 \
        [expr {round($width * $dbu)}] [expr {round($blocked_top * $dbu)}]]
    $blockage setSoft
    puts [format "placement blockage: x %.3f to %.3f, y 0 to %.3f" $blocked_west $width $blocked_top]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ------------------------------------------------------------------------------
# Pins from the pin order
# ------------------------------------------------------------------------------

set marks [dict create die_width $width die_height $height notch_x $notch_x notch_y $notch_y \
    bank_west $bank_west bank_east $bank_east channel_west $channel_west channel_east $channel_east]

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

# Stretches of a side edge beside a macro, as {from to} along the edge. The
# macros block M1 to M4 only, so pins on M5 and M7 may pass over them.
proc edge_blocks {side halo} {
    set die [[ord::get_db_block] getDieArea]
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        switch $side {
            west  { if {$x0 < 4 * $halo} { lappend blocks [list [expr {$y0 - $halo}] [expr {$y1 + $halo}]] } }
            east  {
                if {$x1 > [microns [$die xMax]] - 4 * $halo} {
                    lappend blocks [list [expr {$y0 - $halo}] [expr {$y1 + $halo}]]
                }
            }
        }
    }
    return $blocks
}

# Highest routing layer that any macro obstructs
proc macro_top_level {} {
    set top 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} continue
            foreach box [$master getObstructions] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    set top [expr {max($top, [$layer getRoutingLevel])}]
                }
            }
        }
    }
    return $top
}

proc place_group {side from to layers ports halo} {
    set blocks [edge_blocks $side $halo]
    set low  [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]

    # Free stretches along the edge, in the order from FROM to TO
    set free {}
    set start $low
    foreach block [lsort -real -index 0 $blocks] {
        lassign $block block_low block_high
        if {$block_high <= $start || $block_low >= $high} continue
        if {$block_low > $start} { lappend free [list $start $block_low] }
        set start [expr {max($start, $block_high)}]
    }
    if {$start < $high} { lappend free [list $start $high] }
    set length 0.0
    foreach stretch $free {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    # Where the macros leave less than 0.2 um of edge a pin, as beside the
    # east column of the tall arrangement, the pins take only the layers that
    # pass over the macros' obstructions, along the whole range.
    set count [llength $ports]
    if {[llength $blocks] && $length < 0.2 * $count} {
        set over [lmap layer $layers {
            expr {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [macro_top_level] ? $layer : [continue]}
        }]
        if {![llength $over]} {
            error "no room on the $side edge from $from to $to for [llength $ports] pins on $layers"
        }
        puts [format "pins: %d on the %s edge over the macros on %s alone" $count $side $over]
        set layers $over
        set free [list [list $low $high]]
        set length [expr {$high - $low}]
    }
    if {$from > $to} {
        set free [lreverse [lmap stretch $free { lreverse $stretch }]]
    }

    set pitch [expr {$length / $count}]
    set die [[ord::get_db_block] getDieArea]
    set index 0
    foreach port $ports {
        set along [expr {($index + 0.5) * $pitch}]
        foreach stretch $free {
            lassign $stretch begin end
            set span [expr {abs($end - $begin)}]
            if {$along <= $span} break
            set along [expr {$along - $span}]
        }
        set position [expr {$begin + ($end > $begin ? $along : -$along)}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            west  { set location [list 0.0 $position] }
            east  { set location [list [microns [$die xMax]] $position] }
            south { set location [list $position 0.0] }
            north { set location [list $position [microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set group {}
set placed {}
set handle [open $::env(PIN_ORDER)]
set lines [split [read $handle] "\n"]
close $handle
lappend lines "edge end"
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "edge"} {
        if {$group ne ""} {
            lassign $group side from to layers
            place_group $side $from $to $layers $ports $::env(MACRO_HALO)
            lappend placed {*}$ports
        }
        if {[lindex $line 1] eq "end"} break
        set group [list [lindex $line 1] [mark_value [lindex $line 2] $marks] \
                       [mark_value [lindex $line 3] $marks] [lrange $line 4 end]]
        set ports {}
        continue
    }
    lappend ports {*}[expand_ports $line]
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pin order leaves out [llength $missing] ports: [lrange $missing 0 9]"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
        set tap_total [expr {$tap_total + $tap_area}]
    }
}
puts [format "utilization over the L: %.1f %% (%.1f um2 of %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_total) / $l_area}] \
    [expr {$cell_area + $macro_area + $tap_total}] $l_area]

write_db $::env(BUILD_DIR)/2_floorplan.odb
