# ==============================================================================
# scan_en.tcl: the scan_en tree and the slew at its loads
# ==============================================================================

# Buffers and inverters fed from the scan_en port, the nets that they drive
# and every load pin of those nets, the tree's own inputs included. Case
# analysis holds scan_en in both modes, so the timer sees none of it unless
# the case is lifted.
proc scan_en_tree {} {
    set cells {}
    set nets  {}
    set loads {}
    set queue [list [get_nets scan_en]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend loads $pin
            set cell   [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend cells $cell
                lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    dict create cells $cells nets $nets loads $loads
}

# Slew at the scan_en loads in functional mode, read with the case lifted.
# Returns the number of load pins over their limit.
proc report_scan_en_slew {stage} {
    set tree  [scan_en_tree]
    set loads [dict get $tree loads]
    unset_case_analysis [get_ports scan_en]

    set worst_slew 0.0
    set worst_pin  ""
    set names [dict create]
    foreach pin $loads {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $pin
        }
        dict set names [get_full_name $pin] 1
    }

    with_output_to_variable violators { report_check_types -max_slew -violators -no_line_splits }
    set over [dict create]
    foreach line [split $violators \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] && [dict exists $names $name]} {
            dict set over $name 1
        }
    }

    puts [format "%s scan_en: %d cells, %d load pins, worst slew %.1f ps at %s, %d load pins over the slew limit" \
        $stage [llength [dict get $tree cells]] [llength $loads] $worst_slew [get_full_name $worst_pin] [dict size $over]]
    report_check_types -max_slew -net [get_nets -of_objects $worst_pin] -max_count 5 -digits 1 -no_line_splits
    set_case_analysis 0 [get_ports scan_en]
    return [dict size $over]
}
