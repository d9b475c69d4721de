# ==============================================================================
# routed_damaged.sed: final layout with a misplaced macro and an unrouted net
# ==============================================================================

# Deliberately wrong: bank 1 moved to the north-east corner, in the notch and
# past the die.
/^    - u_regfile\.g_bank\\\[1\\\]\.u_bank\.u_macro /s/( -*[0-9]* -*[0-9]* )/( 190000 190000 )/

# Deliberately wrong: net _000002_ without its wires.
/^    - _000002_ /,/;$/{
    /^    - _000002_ /s/$/ ;/
    /^      [+N]/d
}
