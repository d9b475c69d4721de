# ==============================================================================
# reports.tcl: timing and area reports of a stage
# ==============================================================================

proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Slack in every scene: functional mode at slow and fast, and behind the
    # tree shift mode at shift_slow and shift_fast
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    foreach scene $scenes {
        puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $stage [string map {_ " "} $scene] \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }

    # Slew against the cells' limits in every scene
    with_output_to_variable slew_report { report_check_types -max_slew -violators -no_line_splits }
    puts [format "%s: %d pins over the slew limit" $stage [regexp -all {VIOLATED} $slew_report]]
    report_check_types -max_slew -max_count 5 -digits 1 -no_line_splits

    # Worst paths by class
    set banks  [get_cells -filter "ref_name == fakeram7_64x256"]
    set queues [get_cells -filter "ref_name == fakeregfile_32x46"]
    puts "\n== $stage: from input ports"
    report_checks -scenes slow -path_delay max -from [all_inputs] -format end -group_path_count 5
    puts "\n== $stage: to output ports"
    report_checks -scenes slow -path_delay max -to [all_outputs] -format end -group_path_count 5
    puts "\n== $stage: bank read"
    report_checks -scenes slow -path_delay max -from $banks -format full_clock_expanded
    puts "\n== $stage: into the banks"
    report_checks -scenes slow -path_delay max -to $banks -format end -group_path_count 5
    puts "\n== $stage: queue macros"
    report_checks -scenes slow -path_delay max -through [get_pins -of_objects $queues] -format end -group_path_count 5

    # Register to register by unit: the first level of the instance name
    set units {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(u_[a-z_]+|g_[a-z_]+)} $name -> unit]} {
            dict set units $unit 1
        }
    }
    foreach unit [lsort [dict keys $units]] {
        set ends [get_pins -quiet "$unit*/D"]
        if {![llength $ends]} continue
        puts "\n== $stage: register to register into $unit"
        report_checks -scenes slow -path_delay max -from [all_registers -clock_pins] -to $ends -format end -group_path_count 3
    }

    # Shift mode: the chains and the lockup latches
    if {"shift_fast" in $scenes} {
        puts "\n== $stage: shift hold at FF into scan inputs"
        report_checks -scenes shift_fast -path_delay min -to [get_pins -quiet */SI] -format end -group_path_count 5
        puts "\n== $stage: shift hold at FF into and out of the lockup latches"
        report_checks -scenes shift_fast -path_delay min -to [get_pins scan_lockup_*/D] -format end -group_path_count 4
        report_checks -scenes shift_fast -path_delay min -from [get_cells scan_lockup_*] -format end -group_path_count 4
        puts "\n== $stage: shift setup at SS"
        report_checks -scenes shift_slow -path_delay max -format end -group_path_count 5
        puts "\n== $stage: shift hold at FF"
        report_checks -scenes shift_fast -path_delay min -format full_clock_expanded
    }

    puts "\n== $stage: worst path"
    report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}

    # Area
    set cell_area 0.0
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "%s: %d standard cells, %.1f um2, SLVT %.1f %%" $stage $cells $cell_area \
        [expr {100.0 * $slvt / max($cells, 1)}]]
}

# Utilization of the floorplan regions: cells by their centre over the free
# area of each region.
proc report_regions {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set width  [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]

    set notch_x $width
    set notch_y $height
    foreach point [[$block getDieAreaPolygon] getPoints] {
        set x [expr {[lindex $point 0] / double($dbu)}]
        set y [expr {[lindex $point 1] / double($dbu)}]
        if {$x > 0 && $x < $width} { set notch_x $x }
        if {$y > 0 && $y < $height} { set notch_y $y }
    }

    # Bank columns: the west one mirrored, both facing the channel
    set bank_west    $width
    set channel_west 0.0
    set channel_east $width
    set bank_east    0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
        set x1 [expr {[[$inst getBBox] xMax] / double($dbu)}]
        if {[$inst getOrient] eq "MY"} {
            set bank_west    [expr {min($bank_west, $x0)}]
            set channel_west [expr {max($channel_west, $x1)}]
        } elseif {$x1 <= $notch_x || $::env(FLOORPLAN) eq "tall"} {
            set channel_east [expr {min($channel_east, $x0)}]
            set bank_east    [expr {max($bank_east, $x1)}]
        }
    }

    # The channel is split at the notch height, below which the strip
    # arrangement widens it. In the tall arrangement both columns end below
    # the notch, and the field above them reaches the notch line.
    set regions [list \
        west_edge     [list 0 0 $bank_west $height] \
        west_column   [list $bank_west 0 $channel_west $height] \
        channel_south [list $channel_west 0 $channel_east $notch_y] \
        channel_north [list $channel_west $notch_y $channel_east $height] \
        east_column   [list $channel_east 0 $bank_east $height] \
        east_strip    [list $bank_east 0 $width $notch_y]]
    if {$::env(FLOORPLAN) eq "tall"} {
        set regions [list \
            west_edge     [list 0 0 $bank_west $notch_y] \
            west_column   [list $bank_west 0 $channel_west $notch_y] \
            channel       [list $channel_west 0 $channel_east $notch_y] \
            east_column   [list $channel_east 0 $width $notch_y] \
            north_field   [list 0 $notch_y $notch_x $height]]
    }

    foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        set area  [expr {($x1 - $x0) * ($y1 - $y0)}]
        set cells 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set bbox [$inst getBBox]
            set ix0 [expr {max($x0, [$bbox xMin] / double($dbu))}]
            set iy0 [expr {max($y0, [$bbox yMin] / double($dbu))}]
            set ix1 [expr {min($x1, [$bbox xMax] / double($dbu))}]
            set iy1 [expr {min($y1, [$bbox yMax] / double($dbu))}]
            if {$ix1 <= $ix0 || $iy1 <= $iy0} continue
            set overlap [expr {($ix1 - $ix0) * ($iy1 - $iy0)}]
            if {[$master isBlock]} {
                set area [expr {$area - $overlap}]
            } elseif {![$master isFiller]} {
                set cells [expr {$cells + $overlap}]
            }
        }
        puts [format "%s region %-13s x %6.1f-%6.1f y %6.1f-%6.1f: %7.1f um2 of cells in %7.1f um2 free, %5.1f %%" \
            $stage $name $x0 $x1 $y0 $y1 $cells $area [expr {100.0 * $cells / max($area, 1.0)}]]
    }
}
