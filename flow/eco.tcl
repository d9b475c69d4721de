# ==============================================================================
# eco.tcl: hold and setup repair on the routed, extracted layout
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
read_db $::env(BUILD_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(LAYOUT_DONT_USE)
source flow/route_reserves.tcl

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# The route stage wrote this SPEF after its database. Extracting here would
# drop the router's patches from the wires that the ECO keeps.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/7_route.spef
}
report_stage eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# Case analysis holds scan_en constant in both modes, so the timer gives its
# tree no slew and repair passes it by; sign-off measures the slew all the
# same (51 pins over the limit in r14). The case is lifted for the
# electrical repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_pin_swap
}

# Only new and resized cells are legalized; the rest stay where they are
# routed.
set touched {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend touched $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new or resized cell, and of every net whose pins
# changed, are routed again.
set nets [dict create]
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] new or resized cells, [dict size $nets] nets routed again"

global_route -end_incremental -allow_congestion

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt -verbose 1
global_connect

write_db $::env(BUILD_DIR)/8_eco.odb

set handle [open $::env(BUILD_DIR)/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
puts "eco detailed route: $violations violations"
if {$violations > 0} {
    error "the ECO route leaves $violations violations"
}
