# ==============================================================================
# hold_repair.tcl: hold repair of a stage at ends under its margin
# ==============================================================================

# Without -hold_missed_only the repair also pads ends that already meet the
# margin: in r19 that took 1,702 buffers for 63 ends under it. The stage sets
# hold_margin, setup_margin (the setup slack that padding must leave), and
# hold_missed_only to 0 where ends that meet the margin get padding as well.
set hold_options [list -setup_margin $setup_margin]
if {$hold_missed_only} {
    lappend hold_options -hold_missed_only
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
