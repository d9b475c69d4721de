# ==============================================================================
# lef_pin_order_changed.sed: pins swapped along one edge and moved to another
# ==============================================================================

# ld_ready[7] and ld_ready[5] trade places on the south edge, on M7
/^  PIN ld_ready\[7\]$/,/^  END ld_ready\[7\]$/ s/^\( *RECT  \)39\.424 0 39\.456 0\.07 ;/\139.616 0 39.648 0.07 ;/
/^  PIN ld_ready\[5\]$/,/^  END ld_ready\[5\]$/ s/^\( *RECT  \)39\.616 0 39\.648 0\.07 ;/\139.424 0 39.456 0.07 ;/

# scan_out[0] moves from the east edge to the west edge at the same height
/^  PIN scan_out\[0\]$/,/^  END scan_out\[0\]$/ s/^\( *RECT  \)196\.476 99\.504 196\.56 99\.528 ;/\10 99.504 0.084 99.528 ;/
