# ==============================================================================
# lanes8_halves_swapped.sed: 8-lane write-back with its halves swapped
# ==============================================================================

# Deliberately wrong: the high elements land in the low half of the result.
s/assign result = {lane_result, low_half};/assign result = {low_half, lane_result};/
