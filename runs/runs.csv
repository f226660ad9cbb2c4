run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,slvt_pct,threads,minutes,commit
slice-1,tcu_slice,place,-25.5,-36.9,4.0,0.195,,3013.6,51.8,16722,10.0,,,1c24b43+changes
top-1,tcu_top,synth,,,,,,3105.2,,22684,,,,1c24b43+changes
order-1,tcu_order,gplace,,,,0.193,,9852.2,,74947,,,,50a7cbb+changes
order-2,tcu_order,repair,-664.6,-773455.2,,0.193,,,,,,,,50a7cbb+changes
slice-2,tcu_slice,place,-12.1,-45.5,,0.195,,3016.1,51.9,16748,9.9,,,9fc150c+changes
order-3,tcu_order,place,-136.9,-21039.5,,0.194,,10832.8,56.1,65994,8.4,,,9fc150c+changes
ci-1,tcu_slice,gplace,,,,0.195,,,,,,,,9fc150c+changes
top-2,tcu_top,floorplan,,,,,,3524.5,24.6,,,,,9fc150c+changes
ci-2,all,ci,,,,,,,,,,,,e71dcf7
slice-3,tcu_slice,place,-10.5,-13.5,19.5,0.194,,3009.4,51.9,16792,9.8,,5.2,124a2e5+changes
order-4,tcu_order,place,17.2,0.0,18.6,0.195,,10807.3,54.5,64937,12.4,,26.0,63c35b6+changes
top-3,tcu_top,place,-63.8,-1029.0,19.6,0.195,,3725.0,26.0,23249,4.8,,11.0,08420a5+changes
slice-4,tcu_slice,place,35.6,0.0,19.4,0.194,,3009.0,51.9,16788,9.8,,3.9,83314f4
top-4,tcu_top,place,3.5,0.0,19.8,0.194,,3673.2,25.4,22894,7.1,,13.4,c8c9e63+changes
slice-5,tcu_slice,grt,12.1,0.0,3.7,0,,3476.3,60.0,21225,8.3,,18.5,55b3e0f
order-5,tcu_order,cts,-9.0,-89.7,-20.0,,,12067.7,60.9,76363,10.7,,11.8,d04f4d0
ci-3,all,ci,,,,,,,,,,,16.8,27b847c
slice-6,tcu_slice,grt,17.9,0.0,1.9,0,,3477.0,60.0,21234,8.3,,10.8,d04f4d0
ci-4,all,ci,,,,,,,,,,,18.7,7bf01a4
slice-8,tcu_slice,final,12.1,0.0,-4.3,0,0,3333.9,57.5,19231,9.2,7,137.9,c9f0521
order-6,tcu_order,cts,-5.5,-30.4,-21.0,2759,,11635.6,58.7,70417,11.6,7,45.9,b2b4649
top-5,tcu_top,cts,-286.7,-11817.5,-8.1,0.197,,4265.7,29.4,28293,6.9,3,35.0,705f476
ci-5,all,ci,,,,,,,,,,,17.3,0e45481
order-7,tcu_order,cts,-9.5,-100.9,-18.0,203,,11665.9,58.9,70603,11.6,5,37.7,cea1ece
ci-6,all,ci,,,,,,,,,,,17.3,3105779
order-8,tcu_order,cts,-11.9,-226.0,-16.3,1631,,11663.1,58.9,70602,11.6,7,37.4,5ebeb6a+changes
order-9,tcu_order,cts,0.6,0.0,3.8,0,,11685.5,59.0,70883,11.5,7,36.2,08883af
top-6,tcu_top,cts,-27.4,-633.6,-3.7,36051,,4432.4,30.6,28779,18.2,2,,5ebeb6a+changes
top-7,tcu_top,grt-probe,,,,19706,,,,,,2,,0c523b3+changes
slice-9,tcu_slice,repair,8.9,0.0,2.3,0,0,3332.4,57.5,19252,7.2,7,271.8,7e30678
ci-7,all,ci,,,,,,,,,,2,,93064b2
top-8,tcu_order,cts,-27.8,-639.9,3.5,,,11775.3,59.4,72307,10.6,5,28.7,00dc3a2
top-8,tcu_top,grt,-1.0,-1.3,-21.0,1,,4354.0,30.1,28324,17.5,5,30.9,712674a
order-10,tcu_order,route,-37.1,-931.3,-3.1,0,0,11792.7,59.5,72240,10.6,8,141.3,e20d373
slice-10,tcu_slice,repair,41.2,0.0,5.1,0,0,3321.5,57.3,18960,7.3,7,76.7,822e7ca
slice-11,tcu_slice,repair,36.5,0.0,5.2,6,0,3332.3,57.5,19101,7.3,5,126.7,18e36cf
order-11,tcu_order,repair,7.2,0.0,2.7,0,0,11740.1,59.2,71513,10.8,8,200.0,a728785
slice-13,tcu_slice,final,34.2,0.0,5.0,1,0,3349.8,57.8,19343,7.2,11,67.9,72cc207
top-12,tcu_top,repair,-15.4,-53.5,-5.3,0,0,4491.8,31.0,29925,17.6,10,234.1,172143d
top-12r,tcu_top,repair,0.2,0.0,2.9,0,0,4487.9,31.0,29867,17.7,10,62.9,a6710a9
top-13,tcu_top,route,-99.8,-1683.4,-3.9,0,0,4479.1,30.9,29560,17.6,7,127.7,72bb226
top-13,tcu_top,repair,-11.1,-97.7,4.5,0,0,4480.1,30.9,29570,17.7,3,63.7,79d6ab8
top-14,tcu_top,cts,-23.1,-173.8,-2.7,,,4393.7,30.3,28573,18.1,3,12.4,6dc8a63
top-13r2,tcu_top,repair,0.4,0.0,5.0,0,0,4480.6,30.9,29574,17.8,8,19.9,268a55c
release-1,tcu_slice,repair,36.5,0.0,5.2,0,0,3332.3,57.5,19101,7.3,5,119,08e3a2f
release-1,tcu_order,repair,-26.3,-26.3,5.0,0,0,11772.2,59.4,71826,10.9,8,170,08e3a2f
order-14,tcu_order,route,-15.2,-41.8,2.2,0,0,11734.0,59.2,71243,10.7,10,43.6,3730cf3
order-14,tcu_order,repair,10.1,0.0,5.0,0,0,11738.8,59.2,71304,10.7,10,59.0,3730cf3
top-15,tcu_top,route,-11.5,-173.1,-4.3,0,0,4358.7,30.1,28317,18.5,14,52.5,3730cf3
top-15,tcu_top,repair,-0.5,-0.5,1.0,0,0,4380.0,30.2,28603,18.5,14,46.6,4a2c2d6
release-2,tcu_slice,route,34.3,0.0,1.9,1,0,3349.8,57.8,19343,7.2,7,78.8,cab132e
release-2,tcu_slice,repair,34.2,0.0,5.0,1,0,3351.2,57.8,19362,7.2,7,10.0,cab132e
release-2,tcu_order,route,-15.3,-55.7,2.3,0,0,11734.0,59.2,71243,10.7,10,54.3,cab132e
release-2,tcu_order,repair,10.3,0.0,4.3,0,0,11737.6,59.2,71289,10.7,10,41.8,cab132e
release-2,tcu_top,route,-83.8,-1479.5,-15.3,0,1,4472.4,30.9,29801,17.5,14,72.9,cab132e
order-15,tcu_order,grt,40.1,0.0,5.4,4,,11730.3,59.2,71209,10.7,4,24.4,36a9d40
top-16,tcu_top,grt,-7.3,-17.7,-6.5,0,,4371.9,30.2,28487,18.5,4,10.3,36a9d40+changes
slice-14,tcu_slice,final,36.8,0.0,1.8,6,0,3329.9,57.5,19068,7.3,7,98.3,5edbf04
order-16,tcu_order,final,-6.4,-13.5,2.2,0,0,11736.0,59.2,71236,10.7,10,109.4,5edbf04
top-17,tcu_top,route,-31.3,-584.8,-14.4,0,0,4497.8,31.1,29257,16.7,14,64.2,8508e0d
top-18,tcu_top,final,5.1,0.0,4.1,0,0,4540.3,31.3,29805,16.7,14,71.0,64cf900
eco-2,tcu_top,final,-7.8,-10.6,4.9,0,0,4565.4,31.5,30035,16.7,8,87.3,64cf900
eco-3,tcu_top,final,4.5,0.0,4.9,0,0,4565.4,31.5,30034,16.7,8,113.2,5f106f1
top-19,tcu_top,route,-26.5,-210.5,-14.1,0,0,4576.9,31.6,29925,16.7,14,52.8,6b48ac6
top-19,tcu_top,final,7.8,0.0,5.2,0,0,4594.2,31.7,30144,16.7,14,125.0,2143340
top-19t,tcu_top,final,10.8,0.0,5.2,0,0,4594.2,31.7,30144,16.7,14,3.6,324808e
eco-6,tcu_top,final,0.2,0.0,3.6,0,0,4624.5,31.9,30391,16.8,12,78.0,6ef697a
