# ==============================================================================
# timing_whatif.tcl: threshold voltage trials on a layout
# ==============================================================================

# The trials change cells in the timer alone and write no database. Swaps
# of threshold voltage keep every footprint and pin, so the parasitics stay
# those of the layout.

source flow/load.tcl

foreach variable {WHATIF_DB WHATIF_SPEF WHATIF_SCRATCH} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "timing_whatif: FAIL $variable is not set"
        exit 1
    }
}
foreach file [list $::env(WHATIF_DB) $::env(WHATIF_SPEF)] {
    if {![file readable $file]} {
        puts "timing_whatif: FAIL cannot read $file"
        exit 1
    }
}
file mkdir $::env(WHATIF_SCRATCH)

read_db $::env(WHATIF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_modes $::env(WHATIF_SPEF)

set block [ord::get_db_block]

proc threshold_counts {} {
    set counts [dict create L 0 SL 0 R 0]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr counts $vt }
    }
    return $counts
}

proc endpoint_table {step} {
    set folder [file join $::env(WHATIF_SCRATCH) $step]
    file mkdir $folder
    set handle [open [file join $folder endpoints_func_slow.tsv] w]
    puts $handle "delay\tendpoint\tstartpoint\tslack_ps"
    foreach delay {max min} {
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            puts $handle [format "%s\t%s\t%s\t%.3f" $delay [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]] [get_property $end slack]]
        }
    }
    close $handle
}

proc report_step {step} {
    set failing 0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        incr failing
    }
    set counts [threshold_counts]
    set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
    puts [format "whatif %-10s setup WNS %7.1f ps, TNS %10.1f ps, %5d endpoints failing; hold WNS %6.1f ps; cells LVT %d, SLVT %d, RVT %d, SLVT %.1f %%" \
        $step [worst_slack -max] [total_negative_slack -max] $failing [worst_slack -min] \
        [dict get $counts L] [dict get $counts SL] [dict get $counts R] [expr {100.0 * [dict get $counts SL] / $cells}]]
    endpoint_table $step
}

# Cells of one threshold voltage taken to another where the kit has the twin
proc swap_threshold {insts from to} {
    set swapped 0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" twin]} continue
        if {[$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP|HB)} $master]} continue
        set cell [get_lib_cells -quiet */$twin]
        if {$cell eq ""} continue
        replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [lindex $cell 0]
        incr swapped
    }
    return $swapped
}

# Instances on the worst path of each endpoint under a setup slack (ps)
proc failing_path_insts {margin} {
    set names [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            dict set names [get_full_name [get_property $pin instance]] 1
        }
    }
    lmap name [dict keys $names] { $::block findInst $name }
}

# ------------------------------------------------------------------------------
# Trials, each on the result of the one before
# ------------------------------------------------------------------------------

report_step layout

# LVT unrestricted: every RVT cell but the delay cells taken to LVT
puts "whatif lvt: [swap_threshold [$block getInsts] R L] cells swapped"
report_step lvt

# SLVT on the failing paths, a few rounds, since each round shows new
# paths; then on the paths under the setup floor of the ECO
for {set round 0} {$round < 4} {incr round} {
    puts "whatif slvt: round $round, [swap_threshold [failing_path_insts 0] L SL] cells swapped"
}
report_step slvt
for {set round 0} {$round < 6} {incr round} {
    puts "whatif slvt_floor: round $round, [swap_threshold [failing_path_insts $::env(ECO_SETUP_FLOOR)] L SL] cells swapped"
}
report_step slvt_floor

puts "timing_whatif: done"
