# ==============================================================================
# cts.tcl: clock trees of clk and axi_clk, then timing repair
# ==============================================================================

source flow/load.tcl
source flow/reports.tcl
source flow/hold.tcl
source flow/scan_order.tcl
read_db $::env(BUILD_DIR)/5_place.odb
set_mode func
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M5 and above, not at the platform's mean value.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# ------------------------------------------------------------------------------
# Tree of clk and axi_clk
# ------------------------------------------------------------------------------

# The four queue macro clock pins stay on the tree as ordinary sinks, and
# the tree builder balances them with the registers.
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]

source flow/axi_balance.tcl

# Tree plan: the banks are clocked ahead of the registers. The tree builder
# ignores a latency set on a pin, so the bank clock pins are taken off the
# clock before the tree is built and hung on it afterwards.
set block [ord::get_db_block]
set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]} }]
if {$::env(TREE_PLAN)} {
    foreach bank $banks {
        disconnect_pin clk [get_pins [$bank getName]/clk]
    }
}
source tools/cts_skew.tcl

# ------------------------------------------------------------------------------
# Bank clock pins ahead of the registers
# ------------------------------------------------------------------------------

# Each bank gets a buffer of its own beside its clock pin, because the pin
# loads as much as 50 register clock pins. Of the upright nets of the clk
# tree within reach of the pin and the buffer sizes, the pair that brings
# the bank nearest to the lead at SS, and at FF to the same share of the
# register mean, is kept, each tried on placement estimates.
proc upright_tree_nets {port} {
    set nets {}
    set level [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend next $out }
            }
        }
        set level $next
    }
    return $nets
}

proc net_driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
        }
    }
    return 0.0
}

proc bank_arrival_at {buffer net bank_pin} {
    set input [get_pins [$buffer getName]/A]
    disconnect_pin [get_nets -of_objects $input] $input
    connect_pin [get_nets [$net getName]] $input
    estimate_parasitics -placement
    lmap scene {slow fast} { clock_pin_arrival $bank_pin $scene }
}

if {$::env(TREE_PLAN)} {
    estimate_parasitics -placement
    set clk_pins [register_clock_pins clk]
    set clk_mean [mean_arrival $clk_pins slow]
    set clk_mean_fast [mean_arrival $clk_pins fast]
    set target [expr {$clk_mean - $::env(TREE_BANK_LEAD)}]
    set target_fast [expr {$clk_mean_fast * (1.0 - $::env(TREE_BANK_LEAD) / $clk_mean)}]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(CTS_BANK_REACH) * $dbu}]
    set tree_nets [upright_tree_nets clk]
    puts [format "tree plan: clk registers at %.1f ps at SS and %.1f ps at FF, banks aimed at %.1f and %.1f ps, %d upright tree nets" \
        $clk_mean $clk_mean_fast $target $target_fast [llength $tree_nets]]

    # Each tree net takes one bank buffer: with three on one leaf net the
    # routed net reached 73.2 ps of slew at a buffer input in a trial of
    # release 1.4, over the clock path's 72 ps.
    set tapped [dict create]
    foreach bank $banks {
        set iterm [$bank findITerm clk]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$bank getBBox]
        set halo [expr {($::env(MACRO_HALO) + 1.0) * $dbu}]
        set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo : [$box xMax] + $halo}]

        # Nets driven ahead of the aim, those within reach, or else the
        # three nearest
        set near {}
        foreach net $tree_nets {
            if {[net_driver_arrival $net] >= $target} continue
            if {[dict exists $tapped [$net getName]]} continue
            set distance 1e12
            foreach other [$net getITerms] {
                lassign [$other getAvgXY] found other_x other_y
                set distance [expr {min($distance, abs($other_x - $x) + abs($other_y - $pin_y))}]
            }
            lappend near [list $distance $net]
        }
        set near [lsort -real -index 0 $near]
        set within [lmap entry $near { expr {[lindex $entry 0] <= $reach ? [lindex $entry 1] : [continue]} }]
        set near [expr {[llength $within] ? $within : [lmap entry [lrange $near 0 2] { lindex $entry 1 }]}]
        if {![llength $near]} { error "no clk tree net ahead of [format %.1f $target] ps for [$bank getName]/clk" }

        set bank_pin [get_pins [$bank getName]/clk]
        connect_pin [get_nets [[lindex $near 0] getName]] $bank_pin
        set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BANK_BUFFERS) 0] -load_pins $bank_pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name bank_clock -net_name bank_clock]
        set buffer [$block findInst [get_full_name $buffer]]

        set best {}
        foreach net $near {
            foreach cell $::env(CTS_BANK_BUFFERS) {
                replace_cell [get_cells [$buffer getName]] $cell
                lassign [bank_arrival_at $buffer $net $bank_pin] arrival arrival_fast
                set miss [expr {max(abs($arrival - $target), abs($arrival_fast - $target_fast))}]
                if {![llength $best] || $miss < [lindex $best 0]} {
                    set best [list $miss $net $cell]
                }
            }
        }
        lassign $best miss net cell
        dict set tapped [$net getName] [$bank getName]
        replace_cell [get_cells [$buffer getName]] $cell
        lassign [bank_arrival_at $buffer $net $bank_pin] arrival arrival_fast
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "tree plan: %s on %s through %s (%s), lead %.1f ps at SS and %.1f ps at FF (%d nets tried)" \
            [$bank getName] [$net getName] [$buffer getName] $cell [expr {$clk_mean - $arrival}] \
            [expr {$clk_mean_fast - $arrival_fast}] [llength $near]]
    }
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
# its registers' mean arrival to that of the clk registers at SS and FF.
# axi_clk is aimed a little early (CTS_AXI_AIM), because on the routed
# layout the skew check reads it 2.4 to 5.6 ps later against clk than the
# flow's extraction does. Legalization moves the new cells, so the balance
# is made once more.
balance_axi_clock placement $::env(CTS_AXI_AIM)
detailed_placement
balance_axi_clock placement $::env(CTS_AXI_AIM)
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
}

# ------------------------------------------------------------------------------
# Scan chains in the order of the tree
# ------------------------------------------------------------------------------

if {$::env(SCAN_ORDER_BY_TREE)} {
    order_chains
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

# Delay cells at the data inputs that need them, judged on the tree
delay_data_inputs $::env(DELAY_INPUT_TARGET)
detailed_placement
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Shift mode is reported from here on, and repaired in the ECO. In a try
# that timed it in this repair as well, with the port references picked on
# placement estimates, the hold buffers packed the west edge and global
# routing overflowed.
add_shift_mode placement
report_stage cts
report_regions cts
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
}

write_db $::env(BUILD_DIR)/6_cts.odb
