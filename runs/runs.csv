run,level,stage,wns_ps,tns_ps,hold_ps,overflow,cell_area_um2,utilization_pct,cells,slvt_pct,commit
slice-1,tcu_slice,place,-25.5,-36.9,4.0,0.195,3013.6,51.8,16722,10.0,1c24b43+changes
top-1,tcu_top,synth,,,,,3105.2,,22684,,1c24b43+changes
order-1,tcu_order,gplace,,,,0.193,9852.2,,74947,,50a7cbb+changes
