# ==============================================================================
# route_demand.tcl: nets, regions and capacity of global routing
# ==============================================================================

# Reads DEMAND_DB and writes DEMAND_OUT for route_demand.py: the direction
# of each routing layer, one line per signal net with its pins, and the
# regions, in database units. The router then measures each region's
# capacity by layer: a global route with the flow's reserves, and one more
# with each region cut out, whose resources it lacks.

source flow/load.tcl
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set out   [open $::env(DEMAND_OUT) w]

foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts $out "layer [$layer getName] [$layer getDirection]"
    }
}

# ------------------------------------------------------------------------------
# Signal nets with their pins
# ------------------------------------------------------------------------------

set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        lappend pins "[$inst getName]|[[$inst getMaster] getName]|[[$iterm getMTerm] getName]|$direction"
    }
    foreach bterm [$net getBTerms] {
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
        lappend pins "PORT|[$bterm getName]|PORT|$direction"
    }
    puts $out "net [$net getName] [$net getSigType] [join $pins { }]"
    incr nets
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The neck lies under the lower corner of bank 5's pin edge, where the upper
# channel opens into the widened south channel, which runs from the west
# column to the strip banks below it. Inside the channel, the columns of the
# M5 strap pairs are set against columns of the same width midway between
# them. A region is a list of boxes.
proc box_of {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no instance matches $pattern"
}
set bank5 [box_of {u_regfile.g_bank\\\[5\\\].*}]
set bank0 [box_of {u_regfile.g_bank\\\[0\\\].*}]
set bank1 [box_of {u_regfile.g_bank\\\[1\\\].*}]
set dbu   [$block getDbUnitsPerMicron]
set neck_y0 [expr {[$bank5 yMin] - 8 * $dbu}]
set channel [list [$bank0 xMax] [$bank0 yMin] [$bank1 xMin] $neck_y0]

set pairs {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
            if {[$sbox yMin] > [lindex $channel 1] || [$sbox yMax] < $neck_y0} continue
            if {[$sbox xMin] < [lindex $channel 0] || [$sbox xMax] > [lindex $channel 2]} continue
            lappend pairs [list [$sbox xMin] [$sbox xMax]]
        }
    }
}
set columns {}
foreach strap [lsort -integer -index 0 $pairs] {
    lassign $strap x0 x1
    if {[llength $columns] && $x0 - [lindex $columns end 1] < $dbu} {
        lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
    } else {
        lappend columns [list $x0 $x1]
    }
}
set margin [expr {round(0.3 * $dbu)}]
set pitch  [expr {round($::env(PDN_STRAP_PITCH) * $dbu)}]
set straps  {}
set between {}
foreach column $columns {
    lassign $column x0 x1
    lappend straps [list [expr {$x0 - $margin}] [lindex $channel 1] [expr {$x1 + $margin}] $neck_y0]
    if {$x1 + $margin + $pitch / 2 < [lindex $channel 2]} {
        lappend between [list [expr {$x0 - $margin + $pitch / 2}] [lindex $channel 1] \
            [expr {$x1 + $margin + $pitch / 2}] $neck_y0]
    }
}

# Cut out in this order; the channel's run takes what the columns left.
set regions [dict create straps $straps between $between \
    neck [list [list [expr {[$bank5 xMin] - 14 * $dbu}] $neck_y0 [expr {[$bank5 xMin] + 6 * $dbu}] \
                     [expr {[$bank5 yMin] + 16 * $dbu}]]] \
    channel [list $channel]]
dict for {name boxes} $regions {
    foreach box $boxes {
        puts $out "region $name $box"
    }
}
close $out
puts "route_demand: $nets nets written to $::env(DEMAND_OUT)"

# ------------------------------------------------------------------------------
# Capacity of each region
# ------------------------------------------------------------------------------

# One round is enough, because only the resources of the report are read.
source flow/route_reserves.tcl
puts "route_demand: capacity run all"
global_route -allow_congestion -congestion_iterations 1 -verbose
dict for {name boxes} $regions {
    foreach box $boxes {
        set microns [lmap value $box { expr {$value / double($dbu)} }]
        foreach layer {M2 M3 M4 M5 M6 M7} {
            set_global_routing_region_adjustment $microns -layer $layer -adjustment 1.0
        }
    }
    puts "route_demand: capacity run $name"
    global_route -allow_congestion -congestion_iterations 1 -verbose
}
