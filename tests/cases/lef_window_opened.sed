# ==============================================================================
# lef_window_opened.sed: one access window obstruction narrowed
# ==============================================================================

# The obstruction west of the lane of ld_ready[7] on M7 loses 0.032 um at
# its east side, as a grade whose abstract followed its own routing in the
# window would have it.
/^    LAYER M7 DESIGNRULEWIDTH /,/^  END$/ s/^\( *RECT  \)39\.296 0 39\.392 0\.198 ;/\139.296 0 39.36 0.198 ;/
