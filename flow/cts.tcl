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
# Macro clock pins: a buffer of their own, beside the nearest leaf
# ------------------------------------------------------------------------------

# Each macro pin gets its own buffer at the pin, fed from the net that feeds
# the nearest leaf buffer of its clock. It stands at the leaves' depth but
# drives one pin, so the macro is clocked a little ahead of its registers.
# The leaf net itself was tried first: the nearest ungated leaf lay up to 60 um
# away, and a bank came 100 ps late.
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
    if {![string match BUF* [[$inst getMaster] getName]]} continue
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
        lappend leaf_buffers [list $inst [center_of [$inst getBBox]] $input [buffered_from $input]]
    }
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set index 0
foreach {iterm root} $macro_clocks {
    lassign [center_of [$iterm getBBox]] x y
    set port [buffered_from $root]
    set best ""
    set best_distance 0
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
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s/%s from %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr index
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# axi_clk tree delayed to the clk tree
# ------------------------------------------------------------------------------

# The axi_clk tree has few sinks and is far shorter, which would put its
# whole latency difference on every crossing. Delay cells at its root bring
# its registers' midpoint to that of clk at the slow corner.
proc latency_midpoint {clock} {
    with_output_to_variable text [list report_clock_latency -clock $clock -corner slow -digits 1]
    if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> early late]} {
        error "no latency of $clock in: $text"
    }
    expr {($early + $late) / 2}
}

set target [latency_midpoint clk]
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$target - [latency_midpoint axi_clk]}]
    if {$gap < $::env(CTS_AXI_TOLERANCE)} break
    insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -net [get_nets -of_objects [get_ports axi_clk]] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts [format "axi_clk: %d delay cells, latency midpoint %.1f ps against %.1f ps of clk" \
    $step [latency_midpoint axi_clk] [latency_midpoint clk]]
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
}

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_regions cts
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
}

write_db $::env(BUILD_DIR)/6_cts.odb
