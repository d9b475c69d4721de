# ==============================================================================
# clock_slew.tcl: clock network slew against the constraints' limit
# ==============================================================================

set ::env(CHECK_NAME) clock_slew
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

# ------------------------------------------------------------------------------
# Clock-path limits as the constraints set them
# ------------------------------------------------------------------------------

# The timer keeps no query for a clock's slew limit, so the command is wrapped
# while the constraints are read. The last limit set on a clock binds, as in
# the timer.
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-data_path" ni $args && [llength $args] >= 2} {
        foreach object [lindex $args end] {
            if {[catch {get_name $object} name]} continue
            if {$object in [get_clocks -quiet $name]} {
                dict set ::clock_limits $name [lindex $args end-1]
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] load_corner.tcl]

if {!$tree_built} {
    check_fail $check_name "no clock tree: clk drives $port_sinks(clk) pins and axi_clk $port_sinks(axi_clk) straight from the port"
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clocks] == 0} {
    check_fail $check_name "$::env(SDC_FUNC) defines no clock"
}
foreach clock $clocks {
    if {![dict exists $clock_limits $clock]} {
        check_fail $check_name "$::env(SDC_FUNC) sets no clock-path transition limit on $clock"
    }
}
puts "$mode mode from $::env(SDC_FUNC): clock-path limit [join [lmap {clock limit} $clock_limits { format "%s %g ps" $clock $limit }] {, }]"

# ------------------------------------------------------------------------------
# Clock network, traced from the clock sources
# ------------------------------------------------------------------------------

proc plain {name} {
    string map {\\ {}} $name
}

# Class of a cell pin that a clock net reaches, from the cell's Liberty
set pin_classes [dict create]
proc pin_class {master mterm} {
    set key [$master getName]/[$mterm getName]
    if {[dict exists $::pin_classes $key]} { return [dict get $::pin_classes $key] }

    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] != 1} { check_fail $::check_name "no single Liberty cell for [$master getName]" }
    set port [get_lib_pins -quiet [get_full_name $cell]/[$mterm getName]]
    if {[llength $port] != 1} { check_fail $::check_name "no Liberty pin $key" }
    set sequential 0
    foreach other [get_lib_pins -quiet [get_full_name $cell]/*] {
        if {[get_property $other is_register_clock]} { set sequential 1 }
    }

    # The queue macro's Liberty times nothing from wclk, so a macro input that
    # is only marked as a clock counts as a clock pin too.
    if {[$master isBlock]} {
        set class [expr {[get_property $port is_register_clock] || [get_property $port is_clock] ? "macro" : "data"}]
    } elseif {[get_property $port is_register_clock]} {
        set class register
    } elseif {$sequential} {
        set class data
    } elseif {[get_property $port is_clock]} {
        set class gate
    } elseif {[get_property $cell is_buffer]} {
        set class buffer
    } elseif {[get_property $cell is_inverter]} {
        set class inverter
    } else {
        set class logic
    }
    dict set ::pin_classes $key $class
    return $class
}

set network [dict create]
set source_clocks [dict create]
set data_pins {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        dict lappend source_clocks $name [get_name $clock]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            dict set network $name port
            lappend queue [$bterm getNet]
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            check_fail $check_name "clock source $name of [get_name $clock] is not in the layout"
        }
        dict set network $name source
        lappend queue [$iterm getNet]
    }
}

set seen [dict create]
set port_drivers [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set network [$bterm getName] "output port"
            dict set port_drivers [$bterm getName] [$net getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set class [pin_class [$inst getMaster] [$iterm getMTerm]]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {$class eq "data"} {
            lappend data_pins $name
            continue
        }
        dict set network $name $class
        if {$class in {register macro}} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                dict set network [$inst getName]/[[$output getMTerm] getName] $class
                lappend queue [$output getNet]
            }
        }
    }
}

# Every clock pin in the layout must lie on the traced network.
set clock_terms [dict create]
set missed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $clock_terms [$master getName]]} {
        set terms {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" &&
                [pin_class $master $mterm] in {register macro gate}} {
                lappend terms [$mterm getName]
            }
        }
        dict set clock_terms [$master getName] $terms
    }
    foreach term [dict get $clock_terms [$master getName]] {
        if {![dict exists $network [$inst getName]/$term]} { lappend missed [plain [$inst getName]/$term] }
    }
}
if {[llength $missed]} {
    check_fail $check_name "[llength $missed] clock pins lie off the network traced from the clock sources, first [lrange $missed 0 4]"
}

# ------------------------------------------------------------------------------
# Slew at every pin against its clocks' limit
# ------------------------------------------------------------------------------

set kinds {port source buffer inverter gate logic register macro "output port"}
set measured {}
set unclocked {}
foreach {name class} $network {
    # Ports carry no clocks in the timer: a clock port takes the clocks defined
    # on it, an output port those of its driver.
    if {$class in {port "output port"}} {
        set pin [get_ports -quiet $name]
    } else {
        set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1} { check_fail $check_name "the timer finds no pin $name" }
    if {$class eq "port"} {
        set pin_clocks [dict get $source_clocks $name]
    } elseif {$class eq "output port"} {
        set driver [get_pins -quiet -of_objects [get_nets [dict get $port_drivers $name]] -filter "direction == output"]
        set pin_clocks [lmap clock [get_property $driver clocks] { get_name $clock }]
    } else {
        set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    }
    set pin_clocks [lsort -unique $pin_clocks]

    if {[llength $pin_clocks] == 0} {
        if {$class in {register macro}} { check_fail $check_name "no clock reaches [plain $name] in $mode mode" }
        lappend unclocked [plain $name]
        continue
    }
    set limit ""
    foreach clock $pin_clocks {
        set clock_limit [dict get $clock_limits $clock]
        if {$limit eq "" || $clock_limit < $limit} { set limit $clock_limit }
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { check_fail $check_name "no slew at [plain $name]" }
    lappend measured [list $slew $limit $class [plain $name] [join $pin_clocks ,] $name]
}
if {[llength $measured] == 0} {
    check_fail $check_name "no clocked pins found behind [join $clocks {, }]"
}
set measured [lsort -real -decreasing -index 0 $measured]

set over [lmap entry $measured { expr {[lindex $entry 0] > [lindex $entry 1] ? $entry : [continue]} }]
foreach class $kinds {
    set entries [lmap entry $measured { expr {[lindex $entry 2] eq $class ? $entry : [continue]} }]
    if {[llength $entries] == 0} continue
    set class_over [llength [lmap entry $entries { expr {[lindex $entry 0] > [lindex $entry 1] ? 1 : [continue]} }]]
    puts [format "%-12s %6d pins, worst %6.1f ps at %s, %d over" $class [llength $entries] \
        [lindex $entries 0 0] [lindex $entries 0 3] $class_over]
}

puts "worst pins:"
foreach entry [lrange $measured 0 9] {
    lassign $entry slew limit class name pin_clocks db_name
    set term [expr {$class in {port "output port"} ? [$block findBTerm $db_name] : [$block findITerm $db_name]}]
    set net [[$term getNet] getName]
    puts [format "  %6.1f ps of %g  %-9s %-60s net %s (%s)" $slew $limit $class $name [plain $net] $pin_clocks]
}
if {[llength $unclocked]} {
    puts "left out: [llength $unclocked] traced pins that no clock reaches in $mode mode, first [lrange $unclocked 0 4]"
}
if {[llength $data_pins]} {
    puts "left out: [llength $data_pins] data pins on clock nets, timed as data, first [lmap name [lrange $data_pins 0 4] { plain $name }]"
}

set table [file join $::env(CHECK_SCRATCH) clock_slew_${corner}_$mode.txt]
file mkdir $::env(CHECK_SCRATCH)
set out [open $table w]
foreach entry $measured {
    puts $out [format "%.2f %g %s %s %s" {*}[lrange $entry 0 4]]
}
close $out

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

lassign [lindex $measured 0] worst worst_limit worst_class worst_name
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "FIGURE clock_slew_worst_ps_%s_%s %.1f" $corner $mode $worst]
puts [format "FIGURE clock_slew_over_%s_%s %d" $corner $mode [llength $over]]
puts [format "clock_slew: %s %s %s, worst %.1f ps at %s (%s, limit %g ps), %d of %d clock pins over, pin list in %s" \
    $verdict $corner $mode $worst $worst_name $worst_class $worst_limit [llength $over] [llength $measured] $table]
exit [expr {[llength $over] ? 1 : 0}]
