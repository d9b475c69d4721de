# ==============================================================================
# lef_pin_moved_compact.sed: one pin of the compact abstract moved along its edge
# ==============================================================================

# axi_araddr[0] 0.48 um east on the north edge, on the same layer, as a
# level whose pins were placed again would have it
/^  PIN axi_araddr\[0\]$/,/^  END axi_araddr\[0\]$/ s/^\( *RECT  \)60\.224 242\.03 60\.256 242\.1 ;/\160.704 242.03 60.736 242.1 ;/
