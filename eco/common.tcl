# ==============================================================================
# common.tcl: rerouting and timing reports of the ECO steps
# ==============================================================================

# The global router's incremental session sees the nets whose wires are
# destroyed inside it. The detailed router then routes them around the
# wires that stay, and must end without violations.
proc reroute {names drc_report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "reroute: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental -allow_congestion
    puts "reroute: $count nets routed again"

    lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 1
    global_connect

    set handle [open $drc_report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    puts "reroute: detailed route leaves $violations violations"
    if {$violations > 0} {
        error "the ECO route leaves $violations violations, see $drc_report"
    }

    set open_nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend open_nets $name
        }
    }
    if {[llength $open_nets]} {
        error "the ECO route leaves [llength $open_nets] nets without wires, such as [lrange $open_nets 0 4]"
    }
}

proc read_names {file} {
    set handle [open $file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
}

# Worst setup and hold of the paths through the changed nets, in every scene
proc report_touched {stage names} {
    set nets [get_nets $names]
    foreach scene [get_scenes] {
        set scene [get_name $scene]
        set line [format "eco touched %s %s:" $stage [string map {_ " "} $scene]]
        foreach {side label} {max setup min hold} {
            set paths [find_timing_paths -through $nets -path_delay $side -scenes $scene -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                append line " $label no path,"
                continue
            }
            set path [lindex $paths 0]
            append line [format " %s WNS %.1f ps at %s," $label [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
        puts [string trimright $line ,]
    }
}
