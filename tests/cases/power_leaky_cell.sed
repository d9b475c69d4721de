# ==============================================================================
# power_leaky_cell.sed: sign-off power table with one leaky cell
# ==============================================================================

# The first hold buffer of the table leaks 10 uW, which takes the standard
# cells over the leakage limit. Its total power is left as it was, so that
# the table still sums to sign-off's figures.
0,/^hold[0-9]*\t/ s/^\(hold[0-9]*\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*/\11e-05/
