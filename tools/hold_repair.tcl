# ==============================================================================
# hold_repair.tcl: hold repair of a stage at ends under its margin
# ==============================================================================

# Without -hold_missed_only the repair also pads ends that already meet the
# margin: in r19 that took 1,702 buffers for 63 ends under it. The stage sets
# hold_margin and setup_margin (the setup slack that padding must leave), and
# HOLD_MISSED_ONLY in tools.mk turns the option off.
set hold_options [list -setup_margin $setup_margin]
if {$::env(HOLD_MISSED_ONLY)} {
    lappend hold_options -hold_missed_only
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
