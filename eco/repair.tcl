# ==============================================================================
# repair.tcl: setup and hold repair on the paths that the ECO changed
# ==============================================================================

source flow/load.tcl
source eco/common.tcl
read_db $::env(ECO_DIR)/eco_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_modes $::env(ECO_DIR)/eco_2_route.spef
source flow/route_reserves.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set names [read_names $::env(ECO_DIR)/eco_1_place.nets]
set nets  [get_nets $names]

set setup_target $::env(ECO_SETUP_TARGET)
set hold_margin  $::env(ECO_HOLD_MARGIN)

report_touched routed $names

# Cells that the repair changes, by name, with their master before it
set changed_cells [dict create]

# ------------------------------------------------------------------------------
# Setup: larger or faster cells on the failing paths
# ------------------------------------------------------------------------------

# Masters of the same function: the kit's names differ only in drive
# strength and threshold flavour.
proc sizes_of {master_name} {
    if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master_name -> base]} {
        return {}
    }
    set result {}
    foreach cell [get_lib_cells -quiet "*/${base}x*_ASAP7_75t_*"] {
        set name [get_name $cell]
        if {$name eq $master_name || [get_property $cell dont_use] || $name in $result} continue
        if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(L|SL|R)\$" $name]} continue
        lappend result $name
    }
    return $result
}

# Worst slack of the paths through the nets of one cell, over every scene
proc slack_through {inst side} {
    set paths [find_timing_paths -through [get_nets -of_objects [get_pins -of_objects $inst]] \
        -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    get_property [lindex $paths 0] slack
}

# Each other size is tried in place, and the one that gives the endpoint the
# most slack is kept, provided no path through the cell's nets falls below
# the target or the hold margin where it was above them.
proc resize_for_setup {inst end} {
    upvar #0 setup_target setup_target hold_margin hold_margin changed_cells changed_cells
    set name     [get_full_name $inst]
    set original [get_property $inst ref_name]
    set best     $original
    set best_end [get_property $end slack_max]
    set setup_floor [expr {min($setup_target, [slack_through $inst max])}]
    set hold_floor  [expr {min($hold_margin, [slack_through $inst min])}]
    foreach candidate [sizes_of $original] {
        if {![replace_cell $inst $candidate]} continue
        set slack [get_property $end slack_max]
        if {$slack > $best_end + 0.5 && [slack_through $inst max] >= $setup_floor
                && [slack_through $inst min] >= $hold_floor} {
            set best $candidate
            set best_end $slack
        }
    }
    replace_cell $inst $best
    if {$best eq $original} {
        return 0
    }
    if {![dict exists $changed_cells $name]} {
        dict set changed_cells $name $original
    }
    return 1
}

set resized 0
for {set pass 1} {$pass <= $::env(ECO_REPAIR_PASSES)} {incr pass} {
    set failing [find_timing_paths -through $nets -path_delay max -slack_max $setup_target -sort_by_slack \
        -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $failing]} break
    set gained 0
    foreach path $failing {
        set end [get_property $path endpoint]
        if {[get_property $end slack_max] >= $setup_target} continue
        set worst [lindex [find_timing_paths -to $end -path_delay max -sort_by_slack -group_path_count 1] 0]

        # Cells on the data path, the slowest stage first
        set stages {}
        set previous ""
        foreach point [get_property $worst points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst [get_cells -of_objects $pin]
                set master [get_property $inst ref_name]
                if {![get_property $inst is_sequential] && ![string match HB* $master] && [llength [sizes_of $master]]} {
                    lappend stages [list [expr {$arrival - $previous}] $inst]
                }
            }
            set previous $arrival
        }
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            if {[resize_for_setup [lindex $stage 1] $end]} {
                incr gained
            }
            if {[get_property $end slack_max] >= $setup_target} break
        }
    }
    incr resized $gained
    puts "eco repair: setup pass $pass, [llength $failing] ends under $setup_target ps, $gained cells resized"
    if {!$gained} break
}

# Ends still under the target get the timer's setup repair, which also
# buffers and clones. Its new and resized cells join the changed cells.
set left [find_timing_paths -through $nets -path_delay max -slack_max $setup_target -sort_by_slack \
    -group_path_count 10000 -endpoint_path_count 1]
set eco_setup_passes $::env(ECO_TIMER_PASSES)
set timer_added 0
set timer_resized 0
if {[llength $left]} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Registers and the clock network are kept from sizing. The repair
    # legalizes its own changes by moving neighbours, clock buffers among
    # them: every cell that it did not change goes back to its place, and the
    # legalization below moves the changed cells instead.
    set places [dict create]
    set kept {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        set clock_cell [expr {[[$inst getMaster] isSequential]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {$clock_cell && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    source tools/eco_setup_repair.tcl
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
        lassign [dict get $places $name] x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr restored
        }
    }
    puts "eco repair: $restored cells that the timer's repair moved are put back"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            dict set changed_cells $name ""
            incr timer_added
        } elseif {[dict get $masters $name] ne $master} {
            if {![dict exists $changed_cells $name]} {
                dict set changed_cells $name [dict get $masters $name]
            }
            incr timer_resized
        }
    }
    set timer_names {}
    dict for {name -} $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend timer_names [$net getName]
            }
        }
    }
    set nets [get_nets [lsort -unique [concat $names $timer_names]]]
}
puts "eco repair: [llength $left] ends under $setup_target ps after resizing, timer repair added $timer_added cells\
and resized $timer_resized"

# ------------------------------------------------------------------------------
# Hold: delay cells in front of the failing endpoints
# ------------------------------------------------------------------------------

# A delay cell is inserted at the endpoint and given the smallest of the
# freed hold cells that meets the margin without taking the endpoint's setup
# below the target. Where none meets it, the largest that keeps setup stays
# and another cell follows. An insertion that costs setup below the target
# with every cell is taken back.
set hold_cells [lmap cell $::env(HOLD_CELLS) { if {[get_lib_cells -quiet */$cell] eq ""} continue; set cell }]
if {![llength $hold_cells]} {
    error "eco repair: none of the hold cells '$::env(HOLD_CELLS)' is in the libraries"
}

proc undo_insertion {buffer load_iterm} {
    set block [ord::get_db_block]
    set input [[$buffer findITerm A] getNet]
    set output [$load_iterm getNet]
    $load_iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $load_iterm connect $input
}

set inserted 0
set unmet {}
set failing [find_timing_paths -through $nets -path_delay min -slack_max $hold_margin -sort_by_slack \
    -group_path_count 10000 -endpoint_path_count 1]
foreach path $failing {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set iterm [sta::sta_to_db_pin $end]
    if {$iterm eq "NULL" || $iterm eq ""} {
        lappend unmet $end_name
        continue
    }
    for {set count 0} {$count < 4 && [get_property $end slack_min] < $hold_margin} {incr count} {
        set setup_floor [expr {min($setup_target, [get_property $end slack_max])}]
        lassign [[$iterm getInst] getLocation] x y
        set buffer_inst [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $end \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold -net_name eco_net_hold]
        set buffer [$block findInst [get_full_name $buffer_inst]]

        set kept ""
        set kept_hold -1e6
        foreach cell $hold_cells {
            replace_cell $buffer_inst $cell
            set hold  [get_property $end slack_min]
            set setup [get_property $end slack_max]
            if {$setup < $setup_floor} continue
            if {$hold >= $hold_margin} {
                if {$kept_hold < $hold_margin || $hold < $kept_hold} {
                    set kept $cell
                    set kept_hold $hold
                }
            } elseif {$hold > $kept_hold} {
                set kept $cell
                set kept_hold $hold
            }
        }
        if {$kept eq ""} {
            undo_insertion $buffer $iterm
            break
        }
        replace_cell $buffer_inst $kept
        dict set changed_cells [$buffer getName] ""
        incr inserted
    }
    if {[get_property $end slack_min] < $hold_margin} {
        lappend unmet $end_name
    }
}
puts "eco repair: [llength $failing] ends under the hold margin of $hold_margin ps, $inserted delay cells inserted,\
[llength $unmet] ends left under it [lrange $unmet 0 4]"

# ------------------------------------------------------------------------------
# Legalization and route of the changed cells
# ------------------------------------------------------------------------------

# As in the placement step, only changed cells may move.
set reroute_names $names
if {[dict size $changed_cells]} {
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set repair_names {}
    dict for {name -} $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend repair_names [$net getName]
            }
        }
    }
    set repair_names [lsort -unique $repair_names]
    reroute $repair_names $::env(ECO_DIR)/reports/eco_repair_drc.rpt
    set reroute_names [lsort -unique [concat $names $repair_names]]
}

set resized_cells [llength [lmap {name master} $changed_cells { if {$master eq ""} continue; set name }]]
puts "eco repair: $resized_cells cells resized, $inserted delay cells inserted"

write_db $::env(ECO_DIR)/eco_3_repair.odb
set handle [open $::env(ECO_DIR)/eco_3_repair.nets w]
puts $handle [join $reroute_names \n]
close $handle
