run,date,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow_tracks,congested_edges,drc,area_um2,cells
r01_first_place,2026-12-23,24dba0f,place,-73.3,-2873.3,-50.6,,,,7840.6,50095
r02_place_from_scan_start,2026-12-23,8eef06e,place,-483.3,-7508.7,-49.2,,,,,
r03_place_fresh,2026-12-23,295b5e0,place,-79.3,-953.4,-47.4,,,,7854.0,50358
r04_early_signoff_sdc,2026-12-23,295b5e0,early sign-off,,,,,,,,
r05_full_rtl_route,2026-12-23,53e3e4c,global route,-183.3,-15526.9,-22.6,5342,,,8429.1,56922
r06_channel_registers_only,2026-12-23,81478be,probe route,-302.9,-29565.8,8.0,262304,,,,
r07_channel_with_selection,2026-12-23,81478be,probe route,-64.8,-155.0,10.5,75755,,,8057.0,53129
r08_no_channel_region,2026-12-23,81478be,probe route,-29.5,-39.1,9.8,73351,,,8043.5,52772
r11_south_pairs,2026-12-23,5cc6d4c,probe route,-359.7,-3475.3,8.0,37290,,,8047.5,53143
r12_south_pairs_lane_field,2026-12-23,5cc6d4c,probe route,-89.4,-3310.9,8.5,101242,,,,
r13_facing_columns,2026-12-23,575748a,probe route,-216.1,-3473.5,8.6,4318,,,7954.5,51229
r14_facing_columns_routed,2026-12-24,e5faf29,final (extracted),21.9,0.0,-43.8,,9673,0,8539.2,57710
r16_macro_pins_on_tree,2026-12-24,a48ca73,detailed route (violations),40.9,0.0,3.2,,,87,8365.1,55384
r17_hold_eco,2026-12-24,1676627,final (extracted),16.9,0.0,5.4,,14167,0,8474.6,56966
r18_power_grid,2026-12-24,af58b67,route (54 violations),-22.0,-89.8,-3.8,,15421,54,8608.9,58710
r19_frozen_outline_grid,2026-12-24,e0fb332,final (extracted),16.9,0.0,4.1,,15482,0,8534.7,57132
r20_closure,2026-12-24,8e2fdcb,final (extracted),15.5,0.0,3.8,,15482,0,8409.4,55470
r23_clean_signoff,2026-12-24,b09283e,sign-off (FAIL on record only),15.5,0.0,3.8,,15482,0,8409.4,55470
r24_release,2026-12-24,eb57e4e,sign-off (PASS),15.5,0.0,3.8,25703,15482,0,8409.4,55470
r25_strip,2026-12-24,98184b3,"final (flow, RELEASE=1.1)",18.3,0.0,12.1,1521,979,0,8302.3,53965
r26_release,2026-12-24,6e8dc54,sign-off (PASS),35.5,0.0,12.1,1883,1114,0,8387.9,55003
r27_release_1.1,2026-12-25,e3dd170,sign-off (PASS),35.5,0.0,12.1,1883,1114,0,8387.9,55003
r27_release_1.2,2026-12-25,e3dd170,sign-off (PASS),26.3,0.0,11.6,,,0,8421.9,55274
r28_macro_grid,2026-12-25,6f75eba,final (flow),21.4,0.0,12.0,2441,1486,0,8324.9,54490
r30_clock_tree,2026-12-25,d5da6c5,sign-off (slack clocks electrical),18.3,0.0,12.1,,1299,0,8277.7,54280
r29_integration,2026-12-25,3058c8b,sign-off (FAIL electrical),30.3,0.0,9.8,2434,,0,8255.6,
r31_integration,2026-12-25,7de5042,sign-off (FAIL electrical),31.4,0.0,11.0,2951,1661,0,8212.8,54152
r32_candidate,2026-12-25,4e8b435,sign-off (PASS; branch coverage 99.19 %),26.8,0.0,10.1,,1293,0,8220.9,54223
r33_release,2026-12-25,b84d099,sign-off (PASS),31.5,0.0,10.0,2098,1305,0,8235.6,54212
r34_timing_800,2026-12-25,88601f9,sign-off (slack alone at 800 ps on r33's layout; FAIL setup),-68.5,-37589.9,10.0,,,,8235.6,54212
r37_trial,2026-12-25,65d0120,sign-off (slack),31.5,0.0,10.0,2098,1305,0,8229.5,54071
r37_no_recovery,2026-12-25,65d0120,sign-off (slack),32.7,0.0,11.0,2098,1305,0,8267.1,54071
r36_scan_en,2026-12-25,8757d39,finish; sign-off electrical PASS (slack from the flow),23.6,0.0,11.6,2098,1305,0,8227.6,54072
r36_scan_en_1g25,2026-12-25,8757d39,finish; sign-off electrical PASS (slack from the flow),23.9,0.0,12.2,2071,1264,0,8288.8,54437
r38_trial_1g25,2026-12-25,3957f28,sign-off (slack electrical clocks at 800 ps; PASS),29.9,0.0,10.6,2071,1264,0,8292.4,54437
r35_overflow,2026-12-25,430a738,final (flow),22.4,0.0,11.8,734,538,0,8199.2,54033
r35_overflow_1g25,2026-12-25,430a738,final (flow),21.3,0.0,11.4,919,602,0,8357.0,54876
r39_release_vcp,2026-12-25,dcfa5ba,sign-off (PASS),41.5,0.0,11.0,626,,0,8234.7,54126
r39_release_vcp_1g25,2026-12-25,dcfa5ba,sign-off (PASS),19.4,0.0,9.9,1126,,0,8364.5,55056
r42_trial_cx3,2026-12-25,4ca1119,global route (four and four banks; stopped in detailed route),,,,3127,,,,
r42_trial_cx4,2026-12-25,4ca1119,detailed route (five and three banks; before the ECO),22.5,0.0,3.4,1349,,0,8297.4,54837
r43_release_vcp,2026-12-25,98aca96,sign-off (PASS),38.6,0.0,14.4,715,,0,8213.6,54373
r43_release_vcp_1g25,2026-12-25,98aca96,sign-off (PASS),26.7,0.0,13.5,877,,0,8389.9,55436
r43_release_vcp_compact,2026-12-25,98aca96,final (flow); sign-off FAIL electrical and ir (stopped),30.1,0.0,16.1,1238,,0,8273.5,54275
r44_compact,2026-12-25,f0ca888,sign-off (FAIL goals: standard-cell power),26.2,0.0,13.4,1417,,0,8237.5,54647
r45_trials_compact_060,2026-12-25,939096e,final (flow); power only at sign-off,26.7,0.0,,869,,0,,
r46_release_vcp,2026-12-26,c697849,sign-off (PASS),33.8,0.0,13.0,761,,0,8210.4,54271
r46_release_vcp_1g25,2026-12-26,c697849,sign-off (PASS),25.1,0.0,12.0,848,,0,8331.1,55184
r46_release_vcp_compact,2026-12-26,c697849,sign-off (OPEN goals: standard-cell power); own clock slew check FAIL,35.1,0.0,11.7,811,,0,8213.0,54478
r47_compact,2026-12-26,9137f77,sign-off (OPEN goals: standard-cell power),30.4,0.0,11.8,811,,0,8214.3,54471
r48_release_vcp,2026-12-26,6cb4c0f,sign-off (PASS),33.8,0.0,13.0,761,,0,8210.4,54271
r48_release_vcp_1g25,2026-12-26,6cb4c0f,sign-off (PASS),25.1,0.0,12.0,848,,0,8331.1,55184
r48_release_vcp_compact,2026-12-26,6cb4c0f,sign-off (OPEN goals: standard-cell power),30.4,0.0,11.8,811,,0,8214.3,54471
