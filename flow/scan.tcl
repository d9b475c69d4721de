# ==============================================================================
# scan.tcl: scan flop swap and chain stitching by location
# ==============================================================================

source flow/load.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
read_sdc $::env(SDC_FUNC)

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap every flop for its scan twin
# ------------------------------------------------------------------------------

# DFFHQN and SDFH both store D and drive QN, so the function is unchanged.
# SDFH has only QN, so each stage of a chain inverts the shifted data. The
# masters differ in pins, so each flop is made anew under its own name.
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set region [$inst getRegion]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_en
    lappend flops $inst
}
global_connect
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop without a scan twin: [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "scan: [llength $flops] flops swapped"

# ------------------------------------------------------------------------------
# First placement for the chain order
# ------------------------------------------------------------------------------

global_placement -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Clock domain of each flop
# ------------------------------------------------------------------------------

# Follows the clock net back through clock gates and buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain order: sixteen bands from the south, each a loop from the east
# ------------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set entries {}
foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    if {$port ni {clk axi_clk}} {
        error "flop [$inst getName] is clocked from '$port', not from a clock port"
    }
    lassign [center $inst] x y
    lappend entries [list $inst $x $y $port]
}
set entries [lsort -integer -index 2 $entries]

set chains  $::env(SCAN_CHAINS)
set total   [llength $entries]
set first   0
set lockups 0
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]

set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# chain length lockups inverting first last"

for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set band  [lrange $entries $first [expr {$first + $count - 1}]]
    incr first $count

    # Lower half westward, upper half eastward; axi_clk flops go last so that
    # each chain changes clock at most once.
    set half  [expr {$count / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $band $half end]]
    set order {}
    foreach port {clk axi_clk} {
        foreach entry [concat $lower $upper] {
            if {[lindex $entry 3] eq $port} { lappend order $entry }
        }
    }

    # Stitch from scan_in through SI and QN to scan_out
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_port ""
    set chain_lockups 0
    foreach entry $order {
        lassign $entry inst x y port
        if {$previous_port eq "clk" && $port eq "axi_clk"} {
            # Lockup latch on the launching flop's clock, open while it is low
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            lassign [center $previous] latch_x latch_y
            $latch setLocation $latch_x $latch_y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            incr chain_lockups
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
            [$inst findITerm QN] connect $net
        }
        set previous $inst
        set previous_port $port
    }

    # scan_out is tied low by synthesis: its driver takes the chain's end.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        if {$driver ne ""} { $driver disconnect }
        [$block findBTerm "scan_out\[$chain\]"] connect $net
    }

    set head [lindex $order 0 0]
    set tail [lindex $order end 0]
    puts $report [format "%d %d %d %d %s %s" $chain [llength $order] $chain_lockups \
        [expr {[llength $order] % 2}] [$head getName] [$tail getName]]
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

puts "scan: $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] flops, $lockups lockup latches"

write_db $::env(BUILD_DIR)/4_scan.odb
