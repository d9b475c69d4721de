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
# Register banks: four rows of facing pairs
# ------------------------------------------------------------------------------

# Each pair turns its pin edges to the shared channel: west bank mirrored,
# east bank as drawn. The two lower gaps are routing corridors to the lanes.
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
set bank_west   [snap $::env(WEST_STRIP) $site_width]
set bank_east_x [snap [expr {$bank_west + $bank_width + $::env(BANK_CHANNEL)}] $site_width]

set index 0
foreach bank $banks {
    set row [expr {$index / 2}]
    set y [expr {$::env(BANK_BOTTOM) + $row * $bank_height + min($row, 2) * $::env(BANK_CORRIDOR)}]
    if {$index % 2 == 0} {
        place_macro -macro_name $bank -location [list $bank_west $y] -orientation MY -exact
    } else {
        place_macro -macro_name $bank -location [list $bank_east_x $y] -orientation R0 -exact
    }
    incr index
}
set bank_east [expr {$bank_east_x + $bank_width}]

# ------------------------------------------------------------------------------
# Queue macros: west edge, between their cores' pin groups
# ------------------------------------------------------------------------------

# Pins face east into the strip. Cores 0 to 3 sit in the north half.
set queue_height [microns [[[ord::get_db] findMaster fakeregfile_32x46] getHeight]]
foreach queue $queues center {0.75 0.25} {
    set y [snap [expr {$center * $height - $queue_height / 2}] 0.048]
    place_macro -macro_name $queue -location [list $margin_x $y] -orientation MY -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Channel region
# ------------------------------------------------------------------------------

# The operand registers and the load buffer stay between the bank pairs, with
# the eight-to-one selection before them and the write-data selection before
# the banks. Only the selected operands then cross the east banks, not the
# 2,048 bank outputs. The region keeps other cells out, so the selection
# logic must be named into it or it is pushed past the banks.
set channel_x0 [expr {$bank_west + $bank_width + $::env(MACRO_HALO)}]
set channel_x1 [expr {$bank_east_x - $::env(MACRO_HALO)}]
set channel [odb::dbRegion_create $block channel]
$channel setRegionType INCLUSIVE
odb::dbBox_create $channel [expr {round($channel_x0 * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round(($height - $margin_y) * $dbu)}]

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

# Logic cones, some levels deep, behind the given input pins; wide nets such
# as selects end a cone.
proc cone_of {iterms levels} {
    set found {}
    set front {}
    foreach iterm $iterms {
        set driver [driver_inst [$iterm getNet]]
        if {$driver ne "" && [is_logic $driver]} { lappend front $driver }
    }
    for {set level 0} {$level < $levels && [llength $front]} {incr level} {
        set next {}
        foreach inst $front {
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getITerms]] > $::env(CHANNEL_CONE_FANOUT)} continue
                set driver [driver_inst [$iterm getNet]]
                if {$driver ne "" && [is_logic $driver]} { lappend next $driver }
            }
        }
        set front $next
    }
    dict values $found
}

set registers {}
foreach inst [$block getInsts] {
    foreach pattern $::env(CHANNEL_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            lappend registers $inst
            break
        }
    }
}
set inputs {}
foreach inst $registers {
    set data [$inst findITerm D]
    if {$data ne "NULL"} { lappend inputs $data }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    foreach iterm [$inst getITerms] {
        foreach pattern $::env(CHANNEL_BANK_PINS) {
            if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend inputs $iterm }
        }
    }
}
set logic [cone_of $inputs $::env(CHANNEL_CONE_LEVELS)]
foreach inst [concat $registers $logic] {
    $channel addInst $inst
}
set members [llength $registers]
set logic_area 0.0
foreach inst $logic {
    set master [$inst getMaster]
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "channel region: %d logic cells, %.1f um2" [llength $logic] $logic_area]
puts [format "channel region: x %.3f to %.3f, %d registers" $channel_x0 $channel_x1 $members]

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
    west_strip $bank_west bank_west $bank_west bank_east $bank_east]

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
