# ==============================================================================
# clock_slew_tight.sdc: functional constraints with a 40 ps clock slew
# ==============================================================================

source constraints/vcp_func.sdc

# Deliberately wrong: a clock-path limit far below the specification's, which
# the clock slew check must find exceeded and read as the one that binds.
set_max_transition -clock_path 40 [all_clocks]
