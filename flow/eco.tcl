# ==============================================================================
# eco.tcl: hold and setup repair on the routed, extracted layout
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
source flow/hold.tcl
source flow/scan_en.tcl
read_db $::env(BUILD_DIR)/7_route.odb

# ------------------------------------------------------------------------------
# Extracted parasitics and both modes
# ------------------------------------------------------------------------------

# The route stage wrote this SPEF after its database. Extracting here would
# drop the router's patches from the wires that the ECO keeps.
source $::env(PLATFORM_DIR)/setRC.tcl
read_modes $::env(BUILD_DIR)/7_route.spef

# The rows west of the west bank column are full, so a cell that grows
# there is legalized across the column (38 um east in a try of run r20) and
# its nets cross the banks again. The repair keeps every cell's area, and
# may give a scan flop another threshold voltage, which drives a net across
# a bank column where the regular one cannot.
set_opt_config -limit_sizing_area 1.0
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(ECO_FLOP_VARIANTS)
source flow/route_reserves.tcl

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

# A port's own buffer, which the tree stage's repair may remove on a
# critical input (core_op_valid[7] of vcp_compact in r43), is put back,
# because sign-off asks for a buffer at every port that switches. It is
# kept from later repair, and the repairs below make up its delay.
set port_buffers {}
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set kept 1
    foreach pin $loads {
        if {![regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set kept 0
        }
    }
    if {$kept} continue
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $::env(ECO_PORT_BUFFER) \
        -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch [get_cells [get_full_name $buffer]]
    lappend port_buffers $name
}
puts "eco: [llength $port_buffers] inputs given their buffer again $port_buffers"

# axi_clk against the clk registers again, on the extracted wires: routing
# moved the offset by -1.3 to +3.8 ps in run r30.
source flow/axi_balance.tcl
balance_axi_clock spef $::env(CTS_AXI_AIM)

# The bank leads likewise, each by its own clock buffer
if {$::env(TREE_PLAN)} {
    source flow/bank_lead.tcl
    trim_bank_leads $::env(TREE_BANK_LEAD)
}

# Case analysis holds scan_en constant in both modes, so the timer gives its
# tree no slew and repair passes it by; sign-off measures the slew all the
# same (51 pins over the limit in r14). The case is lifted for this
# electrical repair alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# The scan_en tree is sized here on the extracted wires and kept from the
# repairs below, which see no path through it. In r29 and r31 the recovery
# and the hold repair shrank its buffers, and the nets whose cells they
# changed lost their wires, so that a later repair read them with none
# (record r36).
set scan_en_cells [dict get [scan_en_tree] cells]
set_dont_touch $scan_en_cells
report_scan_en_slew eco_scan_en

# Setup at SS is brought up to the floor before the hold padding, which then
# keeps it there.
if {$::env(ECO_SETUP_FLOOR) > 0 && [worst_slack -max] < $::env(ECO_SETUP_FLOOR)} {
    repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_FLOOR)
}

# A clock gate whose enable stays under the floor takes its SLVT variant,
# with the same footprint and pins, because the repair never changes a gate.
# In r39 two load entry gates of vcp_1g25 held the ECO at 21.1 ps (record
# r41).
proc speed_up_gates {} {
    set slow_gates {}
    foreach inst [get_cells -quiet * -filter "ref_name =~ ICGx1_ASAP7_75t_*"] {
        if {[get_property $inst ref_name] eq "ICGx1_ASAP7_75t_SL"} continue
        set paths [find_timing_paths -to [get_pins [get_full_name $inst]/ENA] -path_delay max]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < $::env(ECO_SETUP_FLOOR)} {
            lappend slow_gates [get_full_name $inst]
        }
    }
    foreach name $slow_gates {
        replace_cell [get_cells $name] ICGx1_ASAP7_75t_SL
    }
    puts "eco: [llength $slow_gates] clock gates under the setup floor to SLVT $slow_gates"
}
speed_up_gates

# The hold repair grows cells despite the sizing limit, so the cells west of
# the west bank column are held while it runs. Cells held before, such as
# the port delay cells and the scan_en tree, stay held after it.
set dbu [$block getDbUnitsPerMicron]
set west_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [[$inst getBBox] xMax] <= $::env(BANK_WEST) * $dbu} {
        $inst setDoNotTouch 1
        lappend west_cells $inst
    }
}
repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)
foreach inst $west_cells {
    $inst setDoNotTouch 0
}
if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_pin_swap
}

# Power recovery: cells on paths with setup slack beyond the recovery margin
# at SS are made smaller or given a higher threshold voltage. A slower cell
# only adds hold slack at its own path, but it changes the load of the cell
# before it, so hold is repaired again after it.
#
# The recovery takes back all it did when its last pass leaves an end under
# its margin, and does nothing when ends already lie under it: on a trial of
# vcp_compact with 26.7 ps of setup it changed no cell at 40, 30 and 24 ps,
# and 3,410 cells at 26 ps (record r45). Where it changes nothing, it runs
# again at margins 0.5 ps apart from just under the setup slack down to the
# setup floor.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
proc cells_changed {masters} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    return $changed
}
if {$::env(RECOVER_POWER)} {
    set masters [cell_masters]
    set margin $::env(RECOVER_SETUP_MARGIN)
    repair_timing -recover_power 100 -setup_margin $margin
    set changed [cells_changed $masters]
    set next [expr {min($margin, floor([worst_slack -max] * 10.0 - 5.0) / 10.0)}]
    while {$changed == 0 && $next >= $::env(ECO_SETUP_FLOOR)} {
        set margin $next
        repair_timing -recover_power 100 -setup_margin $margin
        set changed [cells_changed $masters]
        set next [expr {$margin - 0.5}]
    }
    puts [format "eco: power recovery changed %d cells, last margin %.1f ps" $changed $margin]
    repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)
}

# Electrical repair after the recovery, with scan_en held
repair_design -slew_margin $::env(SLEW_MARGIN)

# Only new and resized cells are legalized; the rest stay where they are
# routed. Wires of every net on a new or resized cell, and of every net whose
# pins changed, are routed again.
proc route_changes {before pins_before drc_report} {
    set block [ord::get_db_block]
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

    lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 1
    global_connect

    set handle [open $drc_report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    puts "eco detailed route: $violations violations"
    if {$violations > 0} {
        error "the ECO route leaves $violations violations"
    }
}

# The port delays take their reference register again on the extracted
# wires, as the finish stage and sign-off do: the trims above moved it, which
# cost vcp_1g25's ports 1.4 ps in r39 (record r41).
proc extract_wires {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(BUILD_DIR)/8_eco.spef
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $::env(BUILD_DIR)/8_eco.spef
    }
    read_sdc $::env(SDC_FUNC)
}

# ------------------------------------------------------------------------------
# Detailed route and a setup round on its extracted wires
# ------------------------------------------------------------------------------

route_changes $before $pins_before $::env(BUILD_DIR)/reports/eco_drc.rpt
extract_wires

# The route of the recovered cells can take more than the recovery margin
# from a path (21 ps on a trial of release 1.5), so setup is repaired once
# more on the extracted wires, with hold kept, and the changes routed.
set setup [worst_slack -max]
puts [format "eco: setup %.1f ps on the routed wires, floor %s ps" $setup $::env(ECO_SETUP_FLOOR)]
if {$setup < $::env(ECO_SETUP_FLOOR)} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap -setup_margin $::env(ECO_SETUP_FLOOR)
    speed_up_gates
    repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_FLOOR)
    route_changes $before $pins_before $::env(BUILD_DIR)/reports/eco_setup_drc.rpt
    extract_wires
}
write_db $::env(BUILD_DIR)/8_eco.odb

# ------------------------------------------------------------------------------
# scan_en slew on the routed wires
# ------------------------------------------------------------------------------

# The tree is judged again on wires extracted after the last edit, since the
# repairs above time a net whose wires they removed as a net without wire.
set over [report_scan_en_slew eco_extracted]
if {$over > 0} {
    error "$over scan_en load pins over the slew limit on the extracted wires"
}

# Setup on the extracted wires against the goal, which the repair above
# aims at from the floor
set setup [worst_slack -max]
puts [format "eco: setup %.1f ps on the extracted wires, stop below %s ps" $setup $::env(ECO_SETUP_STOP)]
if {$setup < $::env(ECO_SETUP_STOP)} {
    error [format "setup of %.1f ps after the ECO is under %s ps" $setup $::env(ECO_SETUP_STOP)]
}
