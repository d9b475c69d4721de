# ==============================================================================
# cts.tcl: clock trees of clk and axi_clk, then timing repair
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
read_db $::env(BUILD_DIR)/5_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M5 and above, not at the platform's mean value.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins leave the tree while it is built
# ------------------------------------------------------------------------------

# The tree builder would give the twelve macro clock pins a tree of their own,
# far ahead of the registers. They are hung back on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)

# ------------------------------------------------------------------------------
# Macro clock pins on the nearest leaf of the register tree
# ------------------------------------------------------------------------------

# Each macro pin joins the leaf net whose buffer stands nearest, so it is
# clocked with the registers and a little ahead of them, by its short wire.
# One stage further up was tried first and put the banks 120 ps early.
proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port at the root of a clock net, through buffers only
proc buffered_from {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaf_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    set feeds_flops 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set feeds_flops 1
            break
        }
    }
    set input [[$inst findITerm A] getNet]
    if {$feeds_flops} {
        lappend leaf_buffers [list $inst [center_of [$inst getBBox]] $output [buffered_from $input]]
    }
}

foreach {iterm root} $macro_clocks {
    lassign [center_of [$iterm getBBox]] x y
    set best ""
    set best_distance 0
    set port [buffered_from $root]
    foreach leaf $leaf_buffers {
        lassign $leaf buffer position net leaf_port
        if {$leaf_port ne $port} continue
        lassign $position leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the $port tree for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "macro clock %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_latency -digits 1

write_db $::env(BUILD_DIR)/6_cts.odb
