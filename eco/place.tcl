# ==============================================================================
# place.tcl: functional ECO edits and placement of the new cells
# ==============================================================================

source flow/load.tcl
read_db $::env(ECO_BASE)/9_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

remove_fillers

# Start cells and their places
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

# Names are looked up as written, then with their brackets escaped, which is
# how the database keeps the escaped identifiers of the netlist.
proc find_object {kind name line} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco edits, line $line: no [string tolower $kind] $name"
}

proc find_pin {inst_name pin_name line} {
    set inst  [find_object Inst $inst_name $line]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco edits, line $line: [[$inst getMaster] getName] $inst_name has no pin $pin_name"
    }
    return $iterm
}

set kinds  {cell 3 net 2 disconnect 3 connect 4 remove 2}
set order  {cell net disconnect connect remove}
set rank   0
set new_cells   [dict create]
set new_nets    [dict create]
set changed     [dict create]
set edits       [dict create cell 0 net 0 disconnect 0 connect 0 remove 0]

set handle [open $::env(ECO_EDITS)]
set line 0
while {[gets $handle text] >= 0} {
    incr line
    set words [regexp -all -inline {\S+} $text]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue

    set kind [lindex $words 0]
    if {![dict exists $kinds $kind] || [llength $words] != [dict get $kinds $kind]} {
        error "eco edits, line $line: cannot read '$text'"
    }
    if {[lsearch $order $kind] < $rank} {
        error "eco edits, line $line: $kind after [lindex $order $rank]"
    }
    set rank [lsearch $order $kind]
    dict incr edits $kind

    switch $kind {
        cell {
            lassign $words - name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco edits, line $line: no master $master_name"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "eco edits, line $line: instance $name exists"
            }
            dict set new_cells $name [odb::dbInst_create $block $master $name]
        }
        net {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} {
                error "eco edits, line $line: net $name exists"
            }
            dict set new_nets $name [odb::dbNet_create $block $name]
            dict set changed $name 1
        }
        disconnect {
            lassign $words - inst_name pin_name
            set iterm [find_pin $inst_name $pin_name $line]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco edits, line $line: $inst_name/$pin_name is not connected"
            }
            dict set changed [$net getName] 1
            $iterm disconnect
        }
        connect {
            lassign $words - inst_name pin_name net_name
            set iterm [find_pin $inst_name $pin_name $line]
            if {[$iterm getNet] ne "NULL"} {
                error "eco edits, line $line: $inst_name/$pin_name is already on net [[$iterm getNet] getName]"
            }
            set net [find_object Net $net_name $line]
            $iterm connect $net
            dict set changed [$net getName] 1
        }
        remove {
            set inst [find_object Inst [lindex $words 1] $line]
            if {[dict exists $new_cells [$inst getName]]} {
                error "eco edits, line $line: [$inst getName] is a new cell"
            }
            # A gate that still drives a load would leave that load undriven.
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    error "eco edits, line $line: [$inst getName] still drives net [$net getName]"
                }
                dict set changed [$net getName] 1
            }
            odb::dbInst_destroy $inst
        }
    }
}
close $handle

# Nets left without pins
set deleted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset changed $name
        incr deleted
    }
}

# New cells and changed nets
global_connect
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "eco edits: new cell $name has pin [[$iterm getMTerm] getName] unconnected"
        }
    }
}
set unloaded {}
dict for {name -} $changed {
    set net [$block findNet $name]
    set drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
    set loads   [expr {[llength [$net getBTerms]] - $drivers}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} {
        error "eco edits: net $name has $drivers drivers"
    }
    if {$loads == 0} {
        lappend unloaded $name
    }
}

if {[llength $unloaded]} {
    puts "eco edits: [llength $unloaded] changed nets drive no load, such as [lrange $unloaded 0 4]"
}
puts [format "eco edits: %d cells, %d nets, %d disconnects, %d connects, %d removes, %d empty nets deleted" \
    [dict get $edits cell] [dict get $edits net] [dict get $edits disconnect] [dict get $edits connect] \
    [dict get $edits remove] $deleted]

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell goes to the centre of the placed pins on its nets. A cell
# that reaches only other new cells waits for a later pass.
set targets [dict create]
set pending [dict values $new_cells]
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![$peer isPlaced]} continue
                set box [$peer getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        set master [$inst getMaster]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set targets [$inst getName] [list $x $y]
    }
    set pending $waiting
}
if {[llength $pending]} {
    error "eco place: [llength $pending] new cells reach no placed cell, such as [[lindex $pending 0] getName]"
}

# Every start cell is locked while the new ones are legalized, so that only
# new cells move.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set displacement {}
dict for {name target} $targets {
    lassign [[$block findInst $name] getLocation] x y
    lappend displacement [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu)}]
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] x y
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
}
puts [format "eco place: %d new cells, legalized at most %.2f um (mean %.2f um) from their targets, %d start cells moved" \
    [dict size $new_cells] [tcl::mathfunc::max 0 {*}$displacement] \
    [expr {[llength $displacement] ? [tcl::mathop::+ {*}$displacement] / [llength $displacement] : 0}] $moved]

# ------------------------------------------------------------------------------
# Database and the nets to route again
# ------------------------------------------------------------------------------

write_db $::env(ECO_DIR)/eco_1_place.odb

set handle [open $::env(ECO_DIR)/eco_1_place.nets w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
puts "eco place: [dict size $changed] nets with changed pins"
