run,date,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r11_south_pairs,2026-12-23,5cc6d4c,probe route,-359.7,-3475.3,8.0,37290,,8047.5,53143
r12_south_pairs_lane_field,2026-12-23,5cc6d4c,probe route,-89.4,-3310.9,8.5,101242,,,
r13_facing_columns,2026-12-23,575748a,probe route,-216.1,-3473.5,8.6,4318,,7954.5,51229
