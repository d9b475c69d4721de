# ==============================================================================
# reports.tcl: timing and area reports of a stage
# ==============================================================================

proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Slack at both corners
    foreach corner {slow fast} {
        puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }

    # Worst paths by class
    set banks  [get_cells -filter "ref_name == fakeram7_64x256"]
    set queues [get_cells -filter "ref_name == fakeregfile_32x46"]
    puts "\n== $stage: from input ports"
    report_checks -corner slow -path_delay max -from [all_inputs] -format end -group_path_count 5
    puts "\n== $stage: to output ports"
    report_checks -corner slow -path_delay max -to [all_outputs] -format end -group_path_count 5
    puts "\n== $stage: bank read"
    report_checks -corner slow -path_delay max -from $banks -format full_clock_expanded
    puts "\n== $stage: into the banks"
    report_checks -corner slow -path_delay max -to $banks -format end -group_path_count 5
    puts "\n== $stage: queue macros"
    report_checks -corner slow -path_delay max -through [get_pins -of_objects $queues] -format end -group_path_count 5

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
        report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to $ends -format end -group_path_count 3
    }
    puts "\n== $stage: worst path"
    report_checks -corner slow -path_delay max -format full_clock_expanded -fields {fanout cap slew}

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
