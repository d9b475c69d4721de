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
# Register banks: two columns of facing pairs along the south
# ------------------------------------------------------------------------------

# Each pair turns its pin edges to a shared channel, west bank mirrored and
# east bank as drawn. The pairs stand back to back, two rows high, below the
# notch. Operands, write and load data leave the channels northward over the
# banks on M5 and M7, so no bus has to cross a bank on M6.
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

proc site_ceil {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Banks by name: two per row of a pair, two rows per pair
set x $bank_west
set index 0
foreach bank $banks {
    set row  [expr {($index / 2) % 2}]
    set side [expr {$index % 2}]
    if {$side == 0} {
        set pair_x $x
    } else {
        set x [site_ceil [expr {$pair_x + $bank_width + $::env(BANK_CHANNEL)}] $site_width]
    }
    set y [expr {$::env(BANK_BOTTOM) + $row * $bank_height}]
    place_macro -macro_name $bank -location [list $x $y] -orientation [lindex {MY R0} $side] -exact
    if {$side == 1 && $row == 1} {
        set x [site_ceil [expr {$x + $bank_width}] $site_width]
    } elseif {$side == 1} {
        set x $pair_x
    }
    incr index
}

set bank_east    [expr {[microns [[[$block findInst [lindex $banks end]] getBBox] xMax]]}]
set bank_top     [expr {$::env(BANK_BOTTOM) + 2 * $bank_height}]
set pair_split   [expr {[microns [[[$block findInst [lindex $banks 4]] getBBox] xMin]]}]
set channel_west [expr {[microns [[[$block findInst [lindex $banks 0]] getBBox] xMax]]}]
set channel_east [expr {[microns [[[$block findInst [lindex $banks 5]] getBBox] xMin]]}]

# The east channel must open into the field north of the banks, not under the
# notch, or its buses turn west through the strip above the banks.
if {$bank_top + $::env(MACRO_HALO) > $notch_y - $margin_y || $bank_east > $width - $margin_x} {
    error [format "banks up to x %.3f y %.3f leave the L below the notch" $bank_east $bank_top]
}
if {$channel_east > $notch_x - $margin_x} {
    error [format "east channel ends at x %.3f, under the notch from x %.3f" $channel_east $notch_x]
}
puts [format "banks: x %.3f to %.3f, top %.3f, channels from x %.3f to %.3f" \
    $bank_west $bank_east $bank_top $channel_west $channel_east]

# ------------------------------------------------------------------------------
# Queue macros: west edge, between their cores' pin groups
# ------------------------------------------------------------------------------

# Pins face east. The core ports take the west edge above the banks, cores 0
# to 3 in its north half.
set queue_height [microns [[[ord::get_db] findMaster fakeregfile_32x46] getHeight]]
set port_span    [expr {$height - $bank_top}]
foreach queue $queues share {0.75 0.25} {
    set y [snap [expr {$bank_top + $share * $port_span - $queue_height / 2}] 0.048]
    place_macro -macro_name $queue -location [list $margin_x $y] -orientation MY -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Lane field
# ------------------------------------------------------------------------------

# The lanes are held in a band across the field north of the banks, a few
# rows above the bank tops where the operand registers gather both channels.
# Left free, the placer pulled lanes toward the store pins into the channels
# and east of the banks, where their trees crossed a bank. A region keeps
# other cells out, so each lane's logic is named into it with its registers.
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} [$master getName]]}
}

proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Logic behind the lane registers up to the registers before them; wide nets
# such as the broadcast operand and the stall end a cone.
set lane_cells {}
set front {}
foreach inst [$block getInsts] {
    if {[string match {g_lane*} [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dict set lane_cells [$inst getName] $inst
        lappend front $inst
    }
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > $::env(LANE_CONE_FANOUT)} continue
            set driver [driver_inst $net]
            if {$driver eq "" || ![is_logic $driver] || [dict exists $lane_cells [$driver getName]]} continue
            dict set lane_cells [$driver getName] $driver
            lappend next $driver
        }
    }
    set front $next
}

set lane_area 0.0
foreach inst [dict values $lane_cells] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    }
    set lane_area [expr {$lane_area + $area}]
}

set lane_x0 [expr {$channel_west}]
set lane_x1 [expr {$notch_x - $margin_x}]
set lane_y0 [snap [expr {$bank_top + $::env(LANE_FIELD_GAP)}] $row_height]
set lane_y1 [expr {$lane_y0 + ceil($lane_area / $::env(LANE_FIELD_DENSITY) / ($lane_x1 - $lane_x0) / $row_height) * $row_height}]
set lane_field [odb::dbRegion_create $block lanes]
$lane_field setRegionType INCLUSIVE
odb::dbBox_create $lane_field [expr {round($lane_x0 * $dbu)}] [expr {round($lane_y0 * $dbu)}] \
    [expr {round($lane_x1 * $dbu)}] [expr {round($lane_y1 * $dbu)}]
foreach inst [dict values $lane_cells] {
    $lane_field addInst $inst
}
puts [format "lane field: x %.3f to %.3f, y %.3f to %.3f, %d cells, %.1f um2" \
    $lane_x0 $lane_x1 $lane_y0 $lane_y1 [dict size $lane_cells] $lane_area]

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
    bank_west $bank_west bank_east $bank_east bank_top $bank_top pair_split $pair_split \
    channel_west $channel_west]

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
        }
    }
    return $blocks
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
    if {$from > $to} {
        set free [lreverse [lmap stretch $free { lreverse $stretch }]]
    }

    set count [llength $ports]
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
