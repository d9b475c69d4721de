# ==============================================================================
# worst_paths.tcl: endpoint slack of one mode and corner
# ==============================================================================

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set ::env(CHECK_NAME) worst_paths
source [file join [file dirname [info script]] load_corner.tcl]

set mode  [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set delay [dict get {slow max fast min} $corner]
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 10}]
file mkdir $::env(CHECK_SCRATCH)

# ------------------------------------------------------------------------------
# Worst path of every endpoint
# ------------------------------------------------------------------------------

set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
    check_fail "worst_paths $mode $corner" "no timed endpoint"
}

set table [file join $::env(CHECK_SCRATCH) endpoints_${mode}_$corner.tsv]
set handle [open $table w]
puts $handle "delay\tendpoint\tstartpoint\tslack_ps"
set worst ""
foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    puts $handle [format "%s\t%s\t%s\t%.3f" $delay [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] $slack]
}
close $handle

# ------------------------------------------------------------------------------
# Paths in full, in sign-off's report format
# ------------------------------------------------------------------------------

set report [file join $::env(CHECK_SCRATCH) paths_${mode}_$corner.rpt]
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report

puts [format "worst_paths %s %s %s: %d endpoints, worst %.1f ps, table %s, paths %s" \
    $mode $corner $delay [llength $ends] $worst $table $report]
puts "worst_paths $mode $corner: done"
