# ==============================================================================
# eco_setup_repair.tcl: setup repair of the ECO's paths in laypnr
# ==============================================================================

# The stage sets setup_target (ps) and eco_setup_passes. Only ends under the
# target are repaired, and every other end of the layout is above it. laypnr
# would otherwise move cells, place a crowded die again, rebuild cones of
# logic, remove buffers and touch the clock tree to close near misses; the ECO
# allows none of these.
repair_timing -setup -setup_margin $setup_target -max_passes $eco_setup_passes \
    -skip_cell_moves -skip_placing_again -skip_buffer_removal -skip_last_gasp -skip_remap
