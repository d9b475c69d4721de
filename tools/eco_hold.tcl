# ==============================================================================
# eco_hold.tcl: hold repair of the ECO at ends under the margin
# ==============================================================================

# Without -hold_missed_only the repair also pads ends that already meet the
# margin: in r19 that took 1,702 buffers for 63 ends under it.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
