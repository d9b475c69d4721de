# ==============================================================================
# floorplan_tall_damaged.sed: tall banks, scan pin and queue macro misplaced
# ==============================================================================

# Bank 1 mirrored, so that its pins face the east edge
s/^\(    - u_regfile\.g_bank\\\[1\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/

# Bank 3 one site west of the core edge
s/^\(    - u_regfile\.g_bank\\\[3\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED ( \)108014 /\1107960 /

# Bank 7, the fifth row of the west column, one cell row north of its row
s/^\(    - u_regfile\.g_bank\\\[7\\\]\.u_bank\.u_macro fakeram7_64x256 + FIXED ( [0-9]* \)193728 )/\1193998 )/

# scan_en inside the halo of bank 5, the top of the east column, still
# first of its group
/^    - scan_en + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 145860 )/

# South queue macro 1.74 um west of the middle of the upper channel
s/^\(    - g_queue\\\[1\\\]\.u_queue\.u_body\.u_macro fakeregfile_32x46 + FIXED ( \)[0-9]* /\150856 /
