# ==============================================================================
# timing_groups.tcl: slack of every endpoint and path views
# ==============================================================================

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set ::env(CHECK_NAME) timing_groups
source [file join [file dirname [info script]] load_corner.tcl]

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set worst_count [expr {[info exists ::env(WORST_CLASSES)] ? $::env(WORST_CLASSES) : 10}]
file mkdir $::env(CHECK_SCRATCH)

proc instance_of {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    get_full_name [get_property $pin instance]
}

# Path class: both ends with every index replaced by a star, and the
# launching registers of one stage (ex1_sum, ex1_carry) taken together
proc path_class {start end} {
    set names {}
    foreach pin [list $start $end] {
        lappend names [regsub -all {\[[0-9]+\]} [regsub {\$.*$} [instance_of $pin] {}] {[*]}]
    }
    lset names 0 [regsub {\.(?!u_)([a-z][a-z0-9]*)_[a-z_]+((\[\*\])*)$} [lindex $names 0] {.\1_*}]
    join $names " -> "
}

proc threshold {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
    return "-"
}

# Cell and wire delay along the data path, from the launching clock pin
proc path_delays {end} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set launch 0.0
    set cells {}
    if {![get_property $first is_port]} {
        set inst [get_property $first instance]
        set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock"] 0]
        if {$clock_pin ne ""} {
            set launch [expr {[get_property [lindex $points 0] arrival] - [get_property $clock_pin arrival_max_rise]}]
        }
        lappend cells [list [get_full_name $inst] [get_property $inst ref_name] $launch]
    }
    set cell_delay $launch
    set wire_delay 0.0
    set wire_load 0.0
    set load 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set net [get_property $pin net]
            if {$net ne ""} {
                set wire_load [expr {$wire_load + [get_property $net wire_capacitance]}]
                set load [expr {$load + [get_property $net capacitance]}]
            }
        }
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell_delay [expr {$cell_delay + $step}]
                set inst [get_property $pin instance]
                lappend cells [list [get_full_name $inst] [get_property $inst ref_name] $step]
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $arrival
    }
    dict create cell $cell_delay wire $wire_delay cells $cells \
        wire_load [expr {$load > 0 ? 100.0 * $wire_load / $load : 0.0}]
}

# Worst slack, sum of negative slack, failing and timed endpoints of a set
proc summary {ends} {
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing [llength $ends]
}

proc print_summary {label delay ends} {
    lassign [summary $ends] worst total failing count
    if {$count == 0} {
        puts [format "view %-34s %-5s no path" $label $delay]
        return
    }
    puts [format "view %-34s %-5s WNS %8.1f ps  TNS %10.1f ps  failing %5d of %5d" \
        $label $delay $worst $total $failing $count]
}

# ------------------------------------------------------------------------------
# Every endpoint, worst path each
# ------------------------------------------------------------------------------

set table [file join $::env(CHECK_SCRATCH) endpoints_${mode}_$corner.tsv]
set handle [open $table w]
puts $handle "delay\tendpoint\tstartpoint\tslack_ps"
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $handle [format "%s\t%s\t%s\t%.3f" $delay [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [get_property $end slack]]
    }
    lassign [summary $ends] worst total failing count
    puts [format "timing_groups %s %s %s: WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
        $mode $corner $delay $worst $total $failing $count]
}
close $handle
puts "endpoints written to $table"

# ------------------------------------------------------------------------------
# Views that cut across the endpoint groups
# ------------------------------------------------------------------------------

set banks       [get_cells -quiet {u_regfile.g_bank[*].u_bank.u_macro}]
set queue_rams  [get_cells -quiet {g_queue[*].u_queue.u_body.u_macro}]
set pick_state  [get_cells -quiet {u_issue.* u_scoreboard.*} -filter "ref_name =~ SDF* || ref_name =~ ICG*"]
set queue_heads [get_cells -quiet {g_queue[*].u_queue.g_core[*].head_* g_queue[*].u_queue.head_valid*}]
set lane_bc     [get_cells -quiet {g_lane[*].u_lane.bc_*}]
set operand_bc  [get_cells -quiet {u_operand.bc_*}]
if {[llength $banks] != 8 || [llength $queue_rams] != 2 || [llength $pick_state] == 0 || [llength $lane_bc] == 0} {
    check_fail $check_name "macros or pick registers not found by name"
}

set views [list \
    "out of the banks"           [list -from $banks] \
    "out of the queue macros"    [list -from $queue_rams] \
    "issue loop"                 [list -from [concat $pick_state $queue_heads] -to $pick_state] \
    "operand BC to lane BC"      [list -from $operand_bc -to $lane_bc] \
]
foreach {label options} $views {
    foreach delay {max min} {
        print_summary $label $delay \
            [find_timing_paths {*}$options -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    }
}

# ------------------------------------------------------------------------------
# Banks: lead on the register mean and slack at zero lead
# ------------------------------------------------------------------------------

# Mean late arrival at the register clock pins of the banks' clock, as the
# skew check counts it
set bank_clock [get_name [lindex [get_property [get_pins [get_full_name [lindex $banks 0]]/clk] clocks] 0]]
set sum 0.0
set count 0
foreach pin [get_pins -quiet */CLK] {
    if {![regexp {^(SDF|DFF|DLL)} [get_property [get_property $pin instance] ref_name]]} continue
    if {$bank_clock ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
if {$count == 0} { check_fail $check_name "no register clocked by $bank_clock" }
set register_mean [expr {$sum / $count}]
puts [format "%s registers: %d, mean late arrival %.1f ps" $bank_clock $count $register_mean]

# A bank clocked L ahead of the mean has L less setup and L more hold into
# it, and L more setup and L less hold on its read path.
foreach bank $banks {
    set name [get_full_name $bank]
    regexp {g_bank\[([0-9]+)\]} $name -> index
    set clock_pin [get_pins $name/clk]
    set lead [expr {$register_mean - [get_property $clock_pin arrival_max_rise]}]
    set figures {}
    foreach {what options delay sign} [list \
            setup_in  [list -to $bank]   max  1 \
            hold_in   [list -to $bank]   min -1 \
            setup_out [list -from $bank] max -1 \
            hold_out  [list -from $bank] min  1] {
        lassign [summary [find_timing_paths {*}$options -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1]] worst
        lappend figures $worst [expr {$worst + $sign * $lead}]
    }
    puts [format "bank %d: lead %.1f ps; slack as built / at zero lead: setup in %.1f / %.1f, hold in %.1f / %.1f, read setup %.1f / %.1f, read hold %.1f / %.1f" \
        $index $lead {*}$figures]
}

# ------------------------------------------------------------------------------
# Worst path classes, setup and hold
# ------------------------------------------------------------------------------

foreach delay {max min} {
    set seen [dict create]
    set rank 0
    set report [file join $::env(CHECK_SCRATCH) worst_${mode}_${corner}_$delay.rpt]
    set handle [open $report w]
    # Path ends from earlier searches are no longer valid, so they are found again.
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    set ordered [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    foreach item $ordered {
        set end [lindex $item 1]
        if {$rank >= $worst_count} break
        set class [path_class [get_property $end startpoint] [get_property $end endpoint]]
        if {[dict exists $seen $class]} {
            dict incr seen $class
            continue
        }
        dict set seen $class 1
        incr rank
        set delays [path_delays $end]
        set vt [dict create L 0 SL 0 R 0 - 0]
        set vt_delay [dict create L 0.0 SL 0.0 R 0.0 - 0.0]
        foreach cell [dict get $delays cells] {
            lassign $cell inst master step
            dict incr vt [threshold $master]
            dict set vt_delay [threshold $master] [expr {[dict get $vt_delay [threshold $master]] + $step}]
        }
        set data [expr {[dict get $delays cell] + [dict get $delays wire]}]
        puts [format "worst %s %d: slack %.1f ps, %s, %s" $delay $rank [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        puts [format "  class %s" $class]
        # The wire's own delay is its RC delay from driver to load; the
        # drivers carry the wire capacitance in their own delay, so that share
        # of the nets' load is given beside it.
        puts [format "  %d cells (L %d, SL %d, R %d), data path %.1f ps: cells %.1f ps (L %.1f, SL %.1f, R %.1f), wires %.1f ps, wire share %.1f %%, wire capacitance %.1f %% of the load" \
            [llength [dict get $delays cells]] [dict get $vt L] [dict get $vt SL] [dict get $vt R] $data \
            [dict get $delays cell] [dict get $vt_delay L] [dict get $vt_delay SL] [dict get $vt_delay R] \
            [dict get $delays wire] [expr {$data > 0 ? 100.0 * [dict get $delays wire] / $data : 0.0}] \
            [dict get $delays wire_load]]
        puts $handle "# $rank $class"
        foreach cell [dict get $delays cells] {
            puts $handle [format "%-60s %-24s %7.1f" {*}$cell]
        }
        puts $handle ""
    }
    close $handle
    puts [format "worst %s: %d classes reported, cells in %s" $delay $rank $report]
}

puts "timing_groups $mode $corner: done"
