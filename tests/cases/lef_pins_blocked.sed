# ==============================================================================
# lef_pins_blocked.sed: release 1.0 obstructions over the pin layers
# ==============================================================================

# The whole L is obstructed again on M4 to M7, over every signal pin, as
# the abstract of release 1.0 was.
/^    LAYER M[4-7] ;$/a\
     RECT  0 0 196.56 116.91 ;\
     RECT  0 116.91 127.764 195 ;
