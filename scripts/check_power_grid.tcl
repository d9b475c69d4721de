# ==============================================================================
# check_power_grid.tcl: power grid database against the supply rules
# ==============================================================================

set failures {}

proc grid_fail {message} {
    puts "power_grid: FAIL $message"
    exit 1
}

foreach variable {GRID_DB GRID_LOG GRID_VIA_REPORT PDN_MESH_PITCH} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { grid_fail "$variable is not set" }
}
if {![file readable $::env(GRID_DB)]} { grid_fail "cannot read $::env(GRID_DB)" }
read_db $::env(GRID_DB)

set block [ord::get_db_block]
if {$block eq "NULL"} { grid_fail "no block in $::env(GRID_DB)" }
set supplies {VDD VSS}

# ------------------------------------------------------------------------------
# Connectivity of each supply net
# ------------------------------------------------------------------------------

# The stage runs before placement, so unplaced cells are left out. A net that
# fails stops the command with an error, which is caught here.
foreach net_name $supplies {
    set connected($net_name) "missing"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend failures "no net $net_name"
        continue
    }
    set pin_shapes 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} { incr pin_shapes }
            }
        }
    }
    if {$pin_shapes == 0} { lappend failures "$net_name has no pin on M9" }
    if {[catch {check_power_grid -net $net_name -floorplanning} result] || $result != 1} {
        lappend failures "$net_name not connected ($result)"
        set connected($net_name) "not connected"
    } else {
        set connected($net_name) "connected"
    }
    puts "power_grid $net_name: $connected($net_name), $pin_shapes M9 pin shapes"
}

# ------------------------------------------------------------------------------
# Grid stage ran to its end
# ------------------------------------------------------------------------------

# The stage prints the failed-via report that it wrote to as its last step.
# Without that line the stage may have stopped before the grid generator
# finished, and a missing report proves nothing.
set report $::env(GRID_VIA_REPORT)
set stage_report ""
if {![file readable $::env(GRID_LOG)]} {
    lappend failures "cannot read the grid stage's log $::env(GRID_LOG)"
} else {
    set handle [open $::env(GRID_LOG)]
    set stage_log [read $handle]
    close $handle
    if {![regexp -line {^pdn: done, .* written, failed vias to (\S+)$} $stage_log -> stage_report]} {
        lappend failures "the grid stage did not run to its end (no 'pdn: done' line in $::env(GRID_LOG))"
    } elseif {[file normalize $stage_report] ne [file normalize $report]} {
        lappend failures "the grid stage wrote its failed vias to $stage_report, not $report"
        set stage_report ""
    }
}
puts "power_grid stage: [expr {$stage_report ne "" ? "ran to its end" : "not confirmed"}], $::env(GRID_LOG)"

# ------------------------------------------------------------------------------
# Failed vias
# ------------------------------------------------------------------------------

# The grid generator writes the report only when a via could not be made, and
# the make rule removes it before the stage, so no file means no failed via
# once the stage is seen to have finished.
set failed_vias 0
if {$stage_report eq ""} {
    set failed_vias "unknown"
    puts "power_grid vias: not read, the grid stage is not confirmed"
} elseif {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set failed_vias [regexp -all -line {^violation type:} $text]
    if {$failed_vias == 0 && [string trim $text] ne ""} {
        lappend failures "[file tail $report] holds no via entry it can read"
    }
    if {$failed_vias > 0} {
        regexp -line {^violation type: (.*)$} $text -> first
        lappend failures "$failed_vias failed vias in [file tail $report], first: $first"
    }
    puts "power_grid vias: $failed_vias failed vias in $report"
} else {
    puts "power_grid vias: no failed-via report at $report"
}

# ------------------------------------------------------------------------------
# Macros reached by both supplies
# ------------------------------------------------------------------------------

# Each supply pin shape of a macro must carry a via up to M5 and join an M9
# strap of its net through the net's shapes from M4 up, within half a mesh
# pitch of the macro's outline. Every position has a strap of each net that
# near. A macro that reaches a strap of one net only the long way round is
# still connected, but its drop is not held (36.5 % on the VSS of a queue
# macro that stood under a VDD strap alone).

proc overlap {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
          [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc find_root {node} {
    while {$::parent($node) != $node} {
        set ::parent($node) $::parent($::parent($node))
        set node $::parent($node)
    }
    return $node
}

proc join_nodes {a b} {
    set a [find_root $a]
    set b [find_root $b]
    if {$a != $b} { set ::parent($a) $b }
}

proc level {layer} {
    $layer getRoutingLevel
}

# Shapes of a net inside a box as {box low_level high_level}, a via spanning
# its two metal layers
proc shapes_in {net box} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            if {![overlap $shape $box]} continue
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                lappend shapes [list $shape [level [$via getBottomLayer]] [level [$via getTopLayer]]]
            } else {
                set metal [level [$wire getTechLayer]]
                lappend shapes [list $shape $metal $metal]
            }
        }
    }
    return $shapes
}

set m4 [level [[[ord::get_db] getTech] findLayer M4]]
set m5 [level [[[ord::get_db] getTech] findLayer M5]]
set m9 [level [[[ord::get_db] getTech] findLayer M9]]
set reach [expr {$::env(PDN_MESH_PITCH) / 2.0}]
set reach_dbu [expr {round($reach * [$block getDbUnitsPerMicron])}]

set macro_counts [dict create]
set reached_pairs 0
set macro_problems {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict incr macro_counts [$master getName]
    set box [$inst getBBox]
    set window [list [expr {[$box xMin] - $reach_dbu}] [expr {[$box yMin] - $reach_dbu}] \
                     [expr {[$box xMax] + $reach_dbu}] [expr {[$box yMax] + $reach_dbu}]]
    set transform [$inst getTransform]

    foreach net_name $supplies {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue

        # Supply pin shapes of this net, placed
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry isVia] || [$geometry getTechLayer] eq "NULL"} continue
                    set rect [$geometry getBox]
                    $transform apply $rect
                    lappend pins [list [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
                        [level [$geometry getTechLayer]]]
                }
            }
        }
        if {![llength $pins]} {
            lappend macro_problems "[$inst getName] has no $net_name pin"
            continue
        }

        # Nodes: pins first, then the net's shapes from the pin layer up
        array unset ::parent
        set nodes {}
        foreach pin $pins {
            lassign $pin shape metal
            lappend nodes [list $shape $metal $metal pin]
        }
        foreach entry [shapes_in $net $window] {
            lassign $entry shape low high
            if {$high < $m4} continue
            lappend nodes [list $shape $low $high [expr {$low == $high && $low == $m9 ? "strap" : "grid"}]]
        }
        set count [llength $nodes]
        for {set index 0} {$index < $count} {incr index} { set ::parent($index) $index }

        # Shapes join where they share a layer and touch
        set by_level [dict create]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $nodes $index] shape low high
            dict lappend by_level $low $index
            if {$high != $low} { dict lappend by_level $high $index }
        }
        dict for {metal members} $by_level {
            set sorted [lsort -integer -index 0 [lmap member $members {
                list [lindex $nodes $member 0 0] $member
            }]]
            set total [llength $sorted]
            for {set i 0} {$i < $total} {incr i} {
                set a [lindex $sorted $i 1]
                set box_a [lindex $nodes $a 0]
                for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
                    set b [lindex $sorted $j 1]
                    set box_b [lindex $nodes $b 0]
                    if {[lindex $box_b 0] > [lindex $box_a 2]} break
                    if {[overlap $box_a $box_b]} { join_nodes $a $b }
                }
            }
        }

        # Pins with a via to M5, and pins whose part holds an M9 strap
        set with_via 0
        set reached 0
        set strap_roots [dict create]
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $nodes $index 3] eq "strap"} { dict set strap_roots [find_root $index] 1 }
        }
        set pin_count [llength $pins]
        for {set index 0} {$index < $pin_count} {incr index} {
            set box_pin [lindex $nodes $index 0]
            set metal [lindex $nodes $index 1]
            for {set other $pin_count} {$other < $count} {incr other} {
                lassign [lindex $nodes $other] box_via low high
                if {$low == $metal && $high > $metal && $high <= $m5 && [overlap $box_pin $box_via]} {
                    incr with_via
                    break
                }
            }
            if {[dict exists $strap_roots [find_root $index]]} { incr reached }
        }
        if {$with_via < $pin_count} {
            lappend macro_problems "[$inst getName] $net_name: [expr {$pin_count - $with_via}] of $pin_count pin shapes without a via"
        }
        if {$reached < $pin_count} {
            lappend macro_problems [format "%s %s: %d of %d pin shapes reach no M9 strap within %.1f um" \
                [$inst getName] $net_name [expr {$pin_count - $reached}] $pin_count $reach]
        }
        if {$with_via == $pin_count && $reached == $pin_count} { incr reached_pairs }
        puts [format "power_grid %-40s %s: %3d pin shapes, %3d with a via, %3d reach M9 within %.1f um" \
            [$inst getName] $net_name $pin_count $with_via $reached $reach]
    }
}

set banks  [expr {[dict exists $macro_counts fakeram7_64x256] ? [dict get $macro_counts fakeram7_64x256] : 0}]
set queues [expr {[dict exists $macro_counts fakeregfile_32x46] ? [dict get $macro_counts fakeregfile_32x46] : 0}]
if {$banks != 8 || $queues != 2} { lappend macro_problems "$banks banks and $queues queue macros, not 8 and 2" }
set failures [concat $failures $macro_problems]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "power_grid: %s VDD %s, VSS %s, %s failed vias, %d of %d macro supplies reached (%d banks, %d queue macros)%s" \
    $verdict $connected(VDD) $connected(VSS) $failed_vias $reached_pairs [expr {2 * ($banks + $queues)}] $banks $queues \
    [expr {[llength $failures] ? " ([join [lrange $failures 0 4] {; }])" : ""}]]
exit [expr {[llength $failures] ? 1 : 0}]
