# ==============================================================================
# lef_pin_moved.sed: one pin of the abstract moved along its edge
# ==============================================================================

# axi_araddr[0] 0.48 um east on the north edge, on the same layer, as a
# grade whose pins were placed again would have it
/^  PIN axi_araddr\[0\]$/,/^  END axi_araddr\[0\]$/ s/^\( *RECT  \)56\.192 194\.93 56\.224 195 ;/\156.672 194.93 56.704 195 ;/
