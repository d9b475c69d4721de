# ==============================================================================
# lef_pin_order_changed_compact.sed: compact pins swapped and moved to another edge
# ==============================================================================

# ld_ready[7] and ld_ready[5] trade places on the south edge, on M7
/^  PIN ld_ready\[7\]$/,/^  END ld_ready\[7\]$/ s/^\( *RECT  \)39\.424 0 39\.456 0\.07 ;/\139.68 0 39.712 0.07 ;/
/^  PIN ld_ready\[5\]$/,/^  END ld_ready\[5\]$/ s/^\( *RECT  \)39\.68 0 39\.712 0\.07 ;/\139.424 0 39.456 0.07 ;/

# scan_out[0] moves from the east edge to the west edge at the same height
/^  PIN scan_out\[0\]$/,/^  END scan_out\[0\]$/ s/^\( *RECT  \)142\.26 147\.216 142\.344 147\.24 ;/\10 147.216 0.084 147.24 ;/
