# ==============================================================================
# clock_skew.tcl: clock skew over registers, latches and macro pins
# ==============================================================================

set ::env(CHECK_NAME) clock_skew
source [file join [file dirname [info script]] load_corner.tcl]

set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 60.0}]
if {!$tree_built} {
    check_fail $check_name "no clock tree: clk drives $port_sinks(clk) pins and axi_clk $port_sinks(axi_clk) straight from the port"
}

# ------------------------------------------------------------------------------
# Sinks: register and latch clock pins, macro clock pins
# ------------------------------------------------------------------------------

# Clock gate pins are left out. They arrive early by the gate's own delay on
# purpose, and the clock-gating checks on their enables hold them.
set sinks {}
set counts [dict create register 0 latch 0 macro 0 gate 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
        set pins {clk rclk wclk}
    } elseif {[regexp {^(SDF|DFF)} $master]} {
        set kind register
        set pins {CLK}
    } elseif {[regexp {^(DLL|DHL)} $master]} {
        set kind latch
        set pins {CLK}
    } elseif {[string match ICG* $master]} {
        dict incr counts gate
        continue
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        if {[$iterm getNet] eq "NULL"} {
            check_fail $check_name "[$inst getName]/$pin is not connected"
        }
        lappend sinks [list $kind [$inst getName]/$pin]
        dict incr counts $kind
    }
}
if {[dict get $counts macro] != 12} {
    check_fail $check_name "[dict get $counts macro] macro clock pins found, 12 expected"
}

# ------------------------------------------------------------------------------
# Insertion delay at each sink
# ------------------------------------------------------------------------------

# Arrivals are late and rising, and count from the clock's edge at its own
# port, where the cluster aligns the two clocks and where the timer starts
# them, as the port clock check and the integration notes count. The
# cluster's 30 ps offset between the ports is a clock uncertainty of the
# constraints and not part of any arrival. The first pin behind each port
# is printed too, because the wire up to it differs between the clocks
# (8.9 ps on clk and 1.2 ps on axi_clk at SS in release 1.1).
foreach port {clk axi_clk} {
    set root($port) ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {[string is double -strict $arrival] && ($root($port) eq "" || $arrival < $root($port))} {
            set root($port) $arrival
        }
    }
    if {$root($port) eq ""} {
        check_fail $check_name "no clock arrival behind the $port port"
    }
    puts [format "%-16s first pin behind the port at %.1f ps" $port $root($port)]
}

set insertion [dict create clk {} axi_clk {}]
foreach sink $sinks {
    lassign $sink kind name
    set pin [get_pins $name]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk axi_clk}} {
        check_fail $check_name "$name is clocked by '$clocks', not by clk or axi_clk alone"
    }
    set clock [lindex $clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        check_fail $check_name "no clock arrival at $name"
    }
    dict lappend insertion $clock [list $arrival $kind [string map {\\ {}} $name]]
}

# ------------------------------------------------------------------------------
# Skew within clk, within axi_clk and across both
# ------------------------------------------------------------------------------

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    list [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}] [lindex $sorted 0] [lindex $sorted end]
}

set failures {}
set results [dict create]
foreach {set_name entries} [list clk [dict get $insertion clk] axi_clk [dict get $insertion axi_clk] \
                                  "clk and axi_clk" [concat [dict get $insertion clk] [dict get $insertion axi_clk]]] {
    if {[llength $entries] == 0} {
        check_fail $check_name "no sinks on $set_name"
    }
    lassign [spread $entries] skew early late
    dict set results $set_name $skew
    set kinds [dict create]
    foreach entry $entries {
        dict incr kinds [lindex $entry 1]
    }
    puts [format "%-16s %5d sinks (%s): insertion %.1f to %.1f ps, skew %.1f ps" $set_name [llength $entries] \
        [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] ", "] [lindex $early 0] [lindex $late 0] $skew]
    puts [format "%-16s earliest %s (%s), latest %s (%s)" "" [lindex $early 2] [lindex $early 1] \
        [lindex $late 2] [lindex $late 1]]
    if {$skew > $limit} { lappend failures "$set_name skew [format %.1f $skew] ps" }
}

# Registers and macro pins apart, for the bank timing budget
foreach kind {register macro} {
    set entries [lmap entry [dict get $insertion clk] { expr {[lindex $entry 1] eq $kind ? $entry : [continue]} }]
    lassign [spread $entries] skew early late
    puts [format "%-16s %5d %s pins alone: insertion %.1f to %.1f ps" "" [llength $entries] $kind [lindex $early 0] [lindex $late 0]]
}

# Bank lead and axi_clk offset on the mean arrival of the clk registers
set clk_registers [lmap entry [dict get $insertion clk] { expr {[lindex $entry 1] eq "register" ? [lindex $entry 0] : [continue]} }]
set clk_mean [expr {[tcl::mathop::+ {*}$clk_registers] / [llength $clk_registers]}]
set bank_leads [lsort -index 0 [lmap entry [dict get $insertion clk] {
    expr {[lindex $entry 1] eq "macro" && [string match */clk [lindex $entry 2]] ? \
        [list [lindex $entry 2] [expr {$clk_mean - [lindex $entry 0]}]] : [continue]}
}]]
set leads [lmap bank $bank_leads { lindex $bank 1 }]
set offsets [lmap entry [dict get $insertion axi_clk] { expr {[lindex $entry 1] eq "register" ? [lindex $entry 0] - $clk_mean : [continue]} }]
if {[llength $leads] != 8 || ![llength $offsets]} {
    check_fail $check_name "[llength $leads] bank clock pins and [llength $offsets] axi_clk registers found, 8 banks expected"
}
set lead_mean   [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
set offset_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
puts [format "%-16s %5d clk registers alone: mean insertion %.1f ps" "" [llength $clk_registers] $clk_mean]
puts [format "bank lead        %5d bank clock pins ahead of that mean: %.1f to %.1f ps, mean %.1f ps" \
    [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead_mean]
foreach bank $bank_leads {
    puts [format "bank lead        %-40s %6.1f ps" {*}$bank]
}
puts [format "axi_clk offset   %5d axi_clk registers after that mean: %+.1f to %+.1f ps, mean %+.1f ps" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $offset_mean]
puts "left out: [dict get $counts gate] clock gate CLK pins, which arrive early by design and are held by the clock-gating checks"

# Goals of the release: the lead of every bank within the bounds given for
# this corner, and every axi_clk register within the tree plan's bound of
# the clk mean
if {[info exists ::env(BANK_LEAD_RANGE)]} {
    if {[llength $::env(BANK_LEAD_RANGE)] != 2 || ![string is double -strict [lindex $::env(BANK_LEAD_RANGE) 0]] \
            || ![string is double -strict [lindex $::env(BANK_LEAD_RANGE) 1]]} {
        check_fail $check_name "BANK_LEAD_RANGE '$::env(BANK_LEAD_RANGE)' is not a least and a most lead in ps"
    }
    lassign $::env(BANK_LEAD_RANGE) lead_min lead_max
    set outside [lmap bank $bank_leads {
        lassign $bank name lead
        expr {$lead < $lead_min || $lead > $lead_max ? [format "%s %.1f ps" [regsub {\.u_bank\.u_macro/clk$} $name ""] $lead] : [continue]}
    }]
    if {[llength $outside]} {
        lappend failures [format "bank lead outside %g to %g ps at %d of 8 banks (%s)" $lead_min $lead_max \
            [llength $outside] [join $outside {, }]]
    }
    puts [format "bank lead        bounds %g to %g ps: %d of 8 banks within" $lead_min $lead_max [expr {8 - [llength $outside]}]]
}
if {[info exists ::env(AXI_OFFSET_LIMIT)]} {
    set worst_offset [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
    if {$worst_offset > $::env(AXI_OFFSET_LIMIT)} {
        lappend failures [format "axi_clk offset %.1f ps over %g ps" $worst_offset $::env(AXI_OFFSET_LIMIT)]
    }
}

# Sink groups: the unit that a sink belongs to, by its instance's top-level
# name, and its kind, for the insertion delay of each group in the notes
set groups [dict create]
foreach clock {clk axi_clk} {
    foreach entry [dict get $insertion $clock] {
        lassign $entry delay kind name
        if {![regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)} $name -> unit]} {
            check_fail $check_name "no unit in the sink name $name"
        }
        dict lappend groups [list $clock $unit $kind] $delay
    }
}
foreach key [lsort -index 0 -decreasing [lsort -index 1 [lsort -index 2 [dict keys $groups]]]] {
    set delays [lsort -real [dict get $groups $key]]
    puts [format "group %-8s %-14s %-9s %5d sinks: insertion %6.1f to %6.1f ps, mean %6.1f ps" {*}$key \
        [llength $delays] [lindex $delays 0] [lindex $delays end] \
        [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "clock_skew %s: %s %.1f ps in clk, %.1f ps across clk and axi_clk (limit %g ps, %d sinks, %d clock gate pins left out)%s" \
    $corner $verdict [dict get $results clk] [dict get $results {clk and axi_clk}] $limit \
    [llength $sinks] [dict get $counts gate] \
    [expr {[llength $failures] ? " over: [join $failures {, }]" : ""}]]
puts [format "FIGURE skew_ps_%s %.1f" $corner [dict get $results clk]]
puts [format "FIGURE skew_cross_ps_%s %.1f" $corner [dict get $results {clk and axi_clk}]]
puts [format "FIGURE bank_lead_ps_%s %.1f" $corner $lead_mean]
puts [format "FIGURE bank_lead_min_ps_%s %.1f" $corner [tcl::mathfunc::min {*}$leads]]
puts [format "FIGURE bank_lead_max_ps_%s %.1f" $corner [tcl::mathfunc::max {*}$leads]]
puts [format "FIGURE axi_offset_ps_%s %.1f" $corner $offset_mean]
exit [expr {[llength $failures] ? 1 : 0}]
