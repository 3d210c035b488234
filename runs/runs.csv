run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
bank_place_01,bev_bank,placed,49.7,0,,0,,1985.8,55.65
bank_place_02,bev_bank,placed,21.3,0,,0,,1919.9,55.28
top_place_01,bev_gather,placed,-118.2,-2856.3,,292,,11686.8,54.60
bank_place_03,bev_bank,placed,43.2,0,,0,,1920.4,55.53
top_place_02,bev_gather,placed,-24.2,-150.7,,183,,11807.5,54.75
bank_place_04,bev_bank,placed,37.2,0,,0,,1964.3,55.36
top_place_03,bev_gather,placed,-4.1,-10.0,,263,,12299.8,54.76
top_place_04,bev_gather,placed,-4.2,-9.9,,18,,12286.1,54.74
bank_route_01,bev_bank,routed,28.4,0,12.3,0,0,2041.0,
top_route_01,bev_gather,routed,-11.4,-11.4,8.1,,3,,
top_place_05,bev_gather,placed,44.8,0,,7,,12453.0,54.86
top_place_06,bev_gather,placed,46.4,0,,8,,12682.9,55.15
top_route_02,bev_gather,routed,17.3,0,6.1,,0,,
bank_route_02,bev_bank,routed,28.2,0,12.3,0,0,2042.7,
top_place_07,bev_gather,placed,46.6,0,,28,,12594.9,55.04
top_route_03,bev_gather,routed,33.2,0,6.9,,0,,
top_place_08,bev_gather,placed,51.4,0,,1,,12683.7,55.15
top_route_04,bev_gather,routed,24.8,0,7.8,,0,,
top_route_05,bev_gather,routed,24.8,0,7.8,,0,,
top_place_09a,bev_gather,placed,39.6,0,,3,,,
top_place_09b,bev_gather,global_placed,,,,,,,
top_place_09c,bev_gather,placed,56.2,0,,9,,,
top_route_06,bev_gather,detail_routed,-25.2,,-6.1,,167,,
top_place_10a,bev_gather,placed,49.5,0,,7,,,
top_place_10b,bev_gather,placed,56.5,0,,4,,,
eco_01,bev_gather,eco,31.2,0,8.6,,0,,
signoff_05_bank,bev_bank,signoff,28.2,0,12.3,,0,2042.7,
signoff_05_top,bev_gather,signoff,31.2,0,8.6,,0,13914.4,
release_01_bank,bev_bank,release,28.2,0,12.3,,0,2042.7,
release_01_top,bev_gather,release,31.2,0,8.6,,0,13914.4,
top_route_07,bev_gather,routed,36.9,0,5.4,,0,,
bank_route_03,bev_bank,routed,17.1,0,13.3,,0,,
top_route_08,bev_gather,routed,3.5,0,5.9,,0,,
signoff_06_bank,bev_bank,signoff,23.2,0,12.2,,0,2093.9,
signoff_06_top,bev_gather,signoff,28.4,0,6.1,,0,13878.1,
release_02_bank,bev_bank,release,23.2,0,12.2,,0,2093.9,
release_02_top,bev_gather,release,28.4,0,6.1,,0,13878.1,
eco_02,bev_gather,eco,4.2,0,6.4,,0,13919.1,
top_scratch_11,bev_gather,routed,20.0,0,6.4,,0,14057.4,
signoff_07_bank,bev_bank,signoff,23.2,0,12.2,,0,2093.9,
signoff_07_top,bev_gather,signoff,28.4,0,6.1,,0,13919.1,
signoff_08_bank,bev_bank,signoff,23.2,0,12.2,,0,2093.9,
signoff_08_top,bev_gather,signoff,28.4,0,6.1,,0,13919.1,
release_03_bank,bev_bank,release,23.2,0,12.2,,0,2093.9,
release_03_top,bev_gather,release,28.4,0,6.1,,0,13919.1,
signoff_09_top,bev_gather,signoff,23.5,0,6.1,,0,14057.4,
signoff_10_bank,bev_bank,signoff,28.1,0,3.6,,0,2062.4,
signoff_10_top,bev_gather,signoff,32.4,0,3.7,,0,13166.9,
release_04_bank,bev_bank,release,28.1,0,3.6,,0,2062.4,
release_04_top,bev_gather,release,32.4,0,3.7,,0,13166.9,
top_place_11,bev_gather,placed,60.5,0,,3,,12820.4,55.29
clock_tree_01,bev_gather,routed,30.1,0,5.0,,0,,
signoff_12_bank,bev_bank,signoff,29.7,0,7.4,,0,2098.1,
signoff_12_top,bev_gather,signoff,45.7,0,4.0,,0,13274.8,
release_05_bank,bev_bank,release,29.7,0,7.4,,0,2098.1,
release_05_top,bev_gather,release,45.7,0,4.5,,0,13276.0,
clock_tree_02_nospare,bev_gather,routed,42.8,0,5.1,,0,13067.5,
signoff_13_bank,bev_bank,signoff,29.7,0,7.4,,0,2098.1,
signoff_13_top,bev_gather,signoff,45.7,0,4.5,,0,13276.0,
eco_04_nolist,bev_gather,routed,45.7,0,4.0,,0,,
signoff_14_bank,bev_bank,signoff,29.7,0,7.4,,0,2098.1,
signoff_14_top,bev_gather,signoff,45.7,0,4.5,,0,13275.3,
release_06_bank,bev_bank,release,29.7,0,7.4,,0,2098.1,
release_06_top,bev_gather,release,45.7,0,4.5,,0,13275.3,
