# ==============================================================================
# hold_buffers.tcl: hold buffers of a layout by the sink that they delay
# ==============================================================================

# Reads HOLD_DB, follows each hold buffer through any further hold buffers to
# the first cell that is not one, and counts the buffers by that cell's unit
# (the top-level part of its instance name) and pin. A report, not a check:
# it fails only where it cannot find the sink of a buffer.

source flow/load.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set bins [dict create]
set count 0
set unclassified 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr count
    set current $inst
    set key ""
    for {set depth 0} {$depth < 100 && $key eq ""} {incr depth} {
        set net [output_net $current]
        if {$net eq "NULL"} break
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^hold[0-9]+$} [$load getName]]} {
                set next $load
            } elseif {$key eq ""} {
                regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)} [$load getName] -> unit
                set kind [expr {[regexp {^(SDF|DFF)} [[$load getMaster] getName]] ? "register" : \
                                [[$load getMaster] isBlock] ? "macro" : "cell"}]
                regsub {\[\d+\]$} [[$iterm getMTerm] getName] {[*]} pin
                set key [format "%-14s %-9s %s" $unit $kind $pin]
            }
        }
        if {$key ne "" || $next eq ""} break
        set current $next
    }
    if {$key eq ""} {
        # a chain that ends at an output port
        set net [output_net $current]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            set key [format "%-14s %-9s %s" port output [[lindex [$net getBTerms] 0] getName]]
            regsub {\[\d+\]$} $key {[*]} key
        } else {
            incr unclassified
            continue
        }
    }
    dict incr bins $key
}

set core_port 0
foreach {key number} [lsort -stride 2 -index 1 -integer -decreasing $bins] {
    puts [format "  %6d %s" $number $key]
    if {[string match "g_core *register*" $key]} {
        incr core_port $number
    }
}
if {$count == 0 || $unclassified > 0} {
    puts "hold_buffers: FAIL $count hold buffers, $unclassified of them with no sink found"
    exit 1
}
puts "hold_buffers: $count hold buffers, $core_port of them at core port registers"
puts "FIGURE hold_buffers $count"
puts "FIGURE hold_buffers_core_port $core_port"
