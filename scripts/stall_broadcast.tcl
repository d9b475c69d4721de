# ==============================================================================
# stall_broadcast.tcl: timing of the global stall and broadcast nets
# ==============================================================================

set ::env(CHECK_NAME) stall_broadcast
source [file join [file dirname [info script]] load_corner.tcl]

set failures {}

proc plain {name} {
    string map {\\ {}} $name
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Nets in the combinational fan-in of one input pin, registers excluded
proc fanin_nets {iterm} {
    set seen [dict create]
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "" || [is_boundary [$driver getInst]]} continue
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
    lsort [dict keys $seen]
}

# Registers whose outputs reach a net through logic
proc fanin_registers {net} {
    set registers {}
    foreach name [fanin_nets [lindex [$net getITerms] 0]] {
        set driver [driver_of [[ord::get_db_block] findNet $name]]
        if {$driver ne "" && [is_boundary [$driver getInst]]} {
            lappend registers [plain [[$driver getInst] getName]]
        }
    }
    return $registers
}

# Combinational fan-out of a net: its endpoint pins (named as in the database,
# brackets escaped), cells and nets
proc fanout_cone {net} {
    set ends {}
    set cells {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            lappend cells [$inst getName]
            if {[is_boundary $inst]} {
                lappend ends [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    dict create endpoints [lsort -unique $ends] cells [lsort -unique $cells] nets [dict keys $seen]
}

# Nets that reach every group of pins, nearest the pins
proc common_frontier {groups} {
    set common {}
    set first 1
    foreach pins $groups {
        set nets {}
        foreach pin $pins {
            lappend nets {*}[fanin_nets $pin]
        }
        set nets [lsort -unique $nets]
        if {$first} {
            set common $nets
            set first 0
        } else {
            set common [lmap name $common { expr {[lsearch -sorted $nets $name] >= 0 ? $name : [continue]} }]
        }
    }
    set block [ord::get_db_block]
    set frontier {}
    foreach name $common {
        set further 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal] || [is_boundary [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                        && [lsearch -sorted $common [[$output getNet] getName]] >= 0} {
                    set further 1
                }
            }
        }
        if {!$further} { lappend frontier $name }
    }
    return $frontier
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

# Worst slack and latest arrival of the paths through nets, optionally to pins
proc path_figures {nets delay {pins {}}} {
    set options [list -through [get_nets $nets] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    # One pattern a call: a list of escaped names is escaped once more.
    if {[llength $pins]} { lappend options -to [lmap pin $pins { get_pins $pin }] }
    set ends [find_timing_paths {*}$options]
    set slack ""
    set arrival ""
    set names {}
    set delays 0
    foreach end $ends {
        if {[sta::PathEnd_is_unconstrained $end]} continue
        if {[sta::PathEnd_is_path_delay $end]} { incr delays }
        set end_slack   [picoseconds [sta::PathEnd_slack $end]]
        set end_arrival [picoseconds [sta::PathEnd_data_arrival_time $end]]
        if {$slack eq "" || $end_slack < $slack} { set slack $end_slack }
        if {$arrival eq "" || $end_arrival > $arrival} { set arrival $end_arrival }
        lappend names [get_full_name [sta::PathEnd_pin $end]]
    }
    dict create slack $slack arrival $arrival endpoints [lsort -unique $names] delays $delays
}

# ------------------------------------------------------------------------------
# Lanes and their endpoints by RTL name
# ------------------------------------------------------------------------------

set lane_gates   [dict create]
set lane_inputs  [dict create]
set issue_gate   ""
set ex1_gate     ""
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_stage_gate\[\d+\]\.u_gate\.u_cell$} $name -> lane]} {
        dict lappend lane_gates $lane $inst
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.bc_} $name -> lane] && [is_boundary $inst]} {
        dict lappend lane_inputs $lane $inst
    } elseif {$name eq "u_issue.u_issue_gate.u_cell"} {
        set issue_gate $inst
    } elseif {$name eq "u_writeback.u_ex1_gate.u_cell"} {
        set ex1_gate $inst
    }
}
set lanes [lsort -integer [dict keys $lane_gates]]
if {[llength $lanes] < 8 || [llength [dict keys $lane_inputs]] != [llength $lanes]} {
    check_fail $check_name "lanes not found by name: [llength $lanes] with stage gates, [dict size $lane_inputs] with BC registers"
}
if {$issue_gate eq "" || $ex1_gate eq ""} {
    check_fail $check_name "issue or EX1 clock gate not found by name"
}

# ------------------------------------------------------------------------------
# Global stall: the net nearest the gates that reaches every lane and the pick
# ------------------------------------------------------------------------------

set groups {}
foreach lane $lanes {
    lappend groups [lmap gate [dict get $lane_gates $lane] { $gate findITerm ENA }]
}
lappend groups [list [$issue_gate findITerm ENA]] [list [$ex1_gate findITerm ENA]]
set stall_nets {}
foreach name [common_frontier $groups] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver ne "" && ![is_boundary [$driver getInst]]
            && [lsearch -glob [fanin_registers $net] {u_writeback.wb_valid*}] >= 0} {
        lappend stall_nets $net
    }
}
if {[llength $stall_nets] == 0} {
    check_fail $check_name "no net formed from u_writeback.wb_valid reaches every lane gate and the pick"
}

# ------------------------------------------------------------------------------
# Broadcast operand: the nets nearest the lanes that reach every lane's BC
# registers from the scalar register
# ------------------------------------------------------------------------------

set groups {}
foreach lane $lanes {
    lappend groups [lmap register [dict get $lane_inputs $lane] { $register findITerm D }]
}
set broadcast_nets {}
foreach name [common_frontier $groups] {
    set net [$block findNet $name]
    if {[lsearch -glob [fanin_registers $net] {u_operand.bc_scalar\[*}] >= 0} {
        lappend broadcast_nets $net
    }
}
if {[llength $broadcast_nets] != 16} {
    check_fail $check_name "[llength $broadcast_nets] broadcast nets found from u_operand.bc_scalar, 16 expected"
}

# ------------------------------------------------------------------------------
# Timing exceptions in the constraints as read
# ------------------------------------------------------------------------------

set written [file join $::env(CHECK_SCRATCH) stall_broadcast_$corner.sdc]
file mkdir $::env(CHECK_SCRATCH)
write_sdc -no_timestamp $written
set handle [open $written]
set exceptions {}
foreach line [split [string map [list "\\\n" " "] [read $handle]] "\n"] {
    if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\M} $line]} {
        lappend exceptions $line
    }
}
close $handle

# ------------------------------------------------------------------------------
# Timing per family
# ------------------------------------------------------------------------------

set figures {}
foreach family {stall broadcast} {
    set roots [set ${family}_nets]
    set root_names [lmap net $roots { $net getName }]

    # Farthest lane from the drivers of the nets
    set source [centroid [lmap net $roots { [driver_of $net] getInst }]]
    set endpoint_cells [expr {$family eq "stall" ? $lane_gates : $lane_inputs}]
    set far_lane ""
    set far_distance -1
    foreach lane $lanes {
        lassign [centroid [dict get $endpoint_cells $lane]] x y
        set distance [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}]
        if {$distance > $far_distance} {
            set far_lane $lane
            set far_distance $distance
        }
    }
    set far_pins {}
    foreach inst [dict get $endpoint_cells $far_lane] {
        lappend far_pins [$inst getName]/[expr {$family eq "stall" ? "ENA" : "D"}]
    }

    # Endpoints by structure against the endpoints the timer reaches
    set structural {}
    set cone_objects $root_names
    foreach net $roots {
        set cone [fanout_cone $net]
        lappend structural {*}[dict get $cone endpoints]
        lappend cone_objects {*}[dict get $cone cells] {*}[dict get $cone nets]
        foreach name [fanin_nets [lindex [$net getITerms] 0]] {
            set driver [driver_of [$block findNet $name]]
            lappend cone_objects $name
            if {$driver ne ""} { lappend cone_objects [[$driver getInst] getName] }
        }
    }
    set structural [lsort -unique $structural]
    lappend cone_objects {*}$structural
    set cone_objects [lsort -unique [lmap object $cone_objects { plain $object }]]
    set setup [path_figures $root_names max]
    set hold  [path_figures $root_names min]
    set far   [path_figures $root_names max $far_pins]
    set untimed [lmap pin $structural { expr {[lsearch -sorted [dict get $setup endpoints] [plain $pin]] < 0 ? $pin : [continue]} }]

    # Exceptions naming a cell, pin or net of the cones, or none at all
    set touching {}
    foreach line $exceptions {
        set named {}
        foreach {whole list} [regexp -all -inline {get_(?:cells|pins|nets|ports)\s+(?:-\S+\s+)*(\{[^\}]*\}|\S+)} $line] {
            foreach object [string trim $list "{}\]"] {
                lappend named $object [file dirname $object]
            }
        }
        set blanket [expr {![regexp -- {-(from|to|through)\M} $line] && ![string match set_disable_timing* $line]}]
        set hit [expr {$blanket || [string match set_clock_groups* $line]}]
        foreach object $named {
            if {[lsearch -sorted $cone_objects $object] >= 0} {
                set hit 1
            }
        }
        if {$hit} { lappend touching $line }
    }

    puts [format "%s: %d net(s) %s, driven from (%.1f, %.1f) um, %d endpoints, %d timed" $family \
        [llength $roots] [lrange $root_names 0 3] {*}$source [llength $structural] [llength [dict get $setup endpoints]]]
    puts [format "  farthest lane %s, %.1f um away: worst setup slack %.1f ps, latest arrival %.1f ps" \
        $far_lane $far_distance [dict get $far slack] [dict get $far arrival]]
    if {$family eq "stall"} {
        set pick_pins [lmap pin $structural { expr {[string match u_issue.* $pin] ? $pin : [continue]} }]
        if {[llength $pick_pins] == 0} { lappend failures "stall reaches no pick loop register" }
        set pick [path_figures $root_names max $pick_pins]
        puts [format "  pick loop, %d endpoints in u_issue: worst setup slack %.1f ps, latest arrival %.1f ps" \
            [llength $pick_pins] [dict get $pick slack] [dict get $pick arrival]]
        dict set figures stall_pick_slack_ps_${corner}   [dict get $pick slack]
        dict set figures stall_pick_arrival_ps_${corner} [dict get $pick arrival]
        if {[dict get $pick slack] eq "" || [dict get $pick slack] < 0} { lappend failures "stall slack at the pick loop" }
    }
    puts [format "  all endpoints: worst setup slack %.1f ps, worst hold slack %.1f ps" \
        [dict get $setup slack] [dict get $hold slack]]

    if {[llength $untimed]} {
        lappend failures "$family: [llength $untimed] endpoints untimed, first [lrange $untimed 0 2]"
    }
    if {[dict get $setup delays] || [dict get $hold delays]} {
        lappend failures "$family: paths under set_max_delay or set_min_delay"
    }
    if {[llength $touching]} {
        lappend failures "$family: [llength $touching] exceptions touch the nets, first [lindex $touching 0]"
    }
    foreach {what value} [list setup [dict get $setup slack] hold [dict get $hold slack] \
                               "farthest lane" [dict get $far slack]] {
        if {$value eq ""} {
            lappend failures "$family: no $what path"
        } elseif {$value < 0} {
            lappend failures "$family: negative $what slack"
        }
    }
    dict set figures ${family}_slack_ps_${corner}            [dict get $setup slack]
    dict set figures ${family}_hold_slack_ps_${corner}       [dict get $hold slack]
    dict set figures ${family}_far_lane_slack_ps_${corner}   [dict get $far slack]
    dict set figures ${family}_far_lane_arrival_ps_${corner} [dict get $far arrival]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts "constraints as read: [llength $exceptions] path exceptions or disabled arcs, none allowed on these nets"
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "stall_broadcast %s: %s stall setup slack %.1f ps, broadcast setup slack %.1f ps, hold %.1f and %.1f ps%s" \
    $corner $verdict [dict get $figures stall_slack_ps_${corner}] [dict get $figures broadcast_slack_ps_${corner}] \
    [dict get $figures stall_hold_slack_ps_${corner}] [dict get $figures broadcast_hold_slack_ps_${corner}] \
    [expr {[llength $failures] ? " ([join $failures {; }])" : ""}]]
dict for {name value} $figures {
    puts [format "FIGURE %s %.1f" $name $value]
}
exit [expr {[llength $failures] ? 1 : 0}]
