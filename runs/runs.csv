run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
bank_place_01,bev_bank,placed,49.7,0,,0,,1985.8,55.65
