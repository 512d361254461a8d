run,level,stage,mode,clock,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilisation_pct,record
trial-1,corr_lane,place,func_h,clk_h,-65.8,-2778.7,11.8,0.0996,,61100,10565,59.1,runs/lane_trial_1.rst
trial-1,corr_lane,place,func_h,clk_l,1478.6,0.0,42.6,0.0996,,61100,10565,59.1,runs/lane_trial_1.rst
trial-1-repair,corr_lane,rt,func_h,clk_h,-1.7,-1.7,11.8,,,61103,10566,59.1,runs/lane_trial_1.rst
trial-1-repair,corr_lane,rt,func_h,clk_l,1478.2,0.0,42.8,,,61103,10566,59.1,runs/lane_trial_1.rst
lane-1,corr_lane,place,func_h,clk_h,-1.3,-1.3,11.8,0.0998,,45275,7910,59.6,runs/lane_1.rst
lane-1,corr_lane,place,func_h,clk_l,1478.8,0.0,42.7,0.0998,,45275,7910,59.6,runs/lane_1.rst
lane-1,corr_lane,place,func_l,clk_h,706.7,0.0,43.5,0.0998,,45275,7910,59.6,runs/lane_1.rst
lane-1,corr_lane,place,func_l,clk_l,477.7,0.0,11.8,0.0998,,45275,7910,59.6,runs/lane_1.rst
top-1,corr_top,place,func_h,clk_h,-445.8,-154464.0,36.0,,,100783,145981,63.3,runs/top_1.rst
top-1,corr_top,place,func_h,clk_l,1479.7,0.0,42.1,,,100783,145981,63.3,runs/top_1.rst
top-1,corr_top,place,func_h,hclk,797.4,0.0,41.2,,,100783,145981,63.3,runs/top_1.rst
top-1,corr_top,place,func_h,smp_clk,4889.6,0.0,41.6,,,100783,145981,63.3,runs/top_1.rst
top-1,corr_top,place,func_l,clk_h,704.7,0.0,44.6,,,100783,145981,63.3,runs/top_1.rst
top-1,corr_top,place,func_l,clk_l,344.3,0.0,36.0,,,100783,145981,63.3,runs/top_1.rst
top-1,corr_top,place,func_l,hclk,797.4,0.0,41.2,,,100783,145981,63.3,runs/top_1.rst
top-1,corr_top,place,func_l,smp_clk,9972.7,0.0,41.6,,,100783,145981,63.3,runs/top_1.rst
top-2,corr_top,place,func_h,clk_h,-175.0,-79274.8,37.4,0.0993,,106131,146785,63.7,runs/top_2.rst
top-2,corr_top,place,func_h,clk_l,1478.5,0.0,42.7,0.0993,,106131,146785,63.7,runs/top_2.rst
top-2,corr_top,place,func_h,hclk,824.3,0.0,42.7,0.0993,,106131,146785,63.7,runs/top_2.rst
top-2,corr_top,place,func_h,smp_clk,4886.0,0.0,42.0,0.0993,,106131,146785,63.7,runs/top_2.rst
top-2,corr_top,place,func_l,clk_h,706.3,0.0,44.1,0.0993,,106131,146785,63.7,runs/top_2.rst
top-2,corr_top,place,func_l,clk_l,370.0,0.0,37.4,0.0993,,106131,146785,63.7,runs/top_2.rst
top-2,corr_top,place,func_l,hclk,824.3,0.0,42.7,0.0993,,106131,146785,63.7,runs/top_2.rst
top-2,corr_top,place,func_l,smp_clk,9969.1,0.0,42.0,0.0993,,106131,146785,63.7,runs/top_2.rst
top-3,corr_top,place,func_h,clk_h,-95.0,-26893.8,29.9,0.0999,,106746,146881,63.7,runs/top_3.rst
top-3,corr_top,place,func_h,clk_l,1478.3,0.0,42.7,0.0999,,106746,146881,63.7,runs/top_3.rst
top-3,corr_top,place,func_h,hclk,816.8,0.0,42.1,0.0999,,106746,146881,63.7,runs/top_3.rst
top-3,corr_top,place,func_h,smp_clk,4910.3,0.0,41.4,0.0999,,106746,146881,63.7,runs/top_3.rst
lane-2,corr_lane,cts,func_h,clk_h,10.9,0.0,6.0,,,48799,8511,64.1,runs/lane_2.rst
lane-2,corr_lane,cts,func_h,clk_l,1465.1,0.0,23.4,,,48799,8511,64.1,runs/lane_2.rst
lane-2,corr_lane,grt,func_h,clk_h,3.8,0.0,6.0,0,,48980,8524,64.2,runs/lane_2.rst
lane-2,corr_lane,grt,func_h,clk_l,1462.9,0.0,24.4,0,,48980,8524,64.2,runs/lane_2.rst
top-3,corr_top,cts,func_h,clk_h,-227.2,-161324.9,-129.3,,,116302,148366,64.4,runs/top_3.rst
top-3,corr_top,cts,func_h,clk_l,1476.7,0.0,17.1,,,116302,148366,64.4,runs/top_3.rst
top-3,corr_top,cts,func_h,hclk,794.9,0.0,6.4,,,116302,148366,64.4,runs/top_3.rst
top-3,corr_top,cts,func_h,smp_clk,4872.2,0.0,10.4,,,116302,148366,64.4,runs/top_3.rst
lane-2,corr_lane,place,func_h,clk_h,-1.3,-1.3,11.8,0.0998,,45275,7910,59.6,runs/lane_2.rst
lane-2,corr_lane,place,func_h,clk_l,1478.8,0.0,42.7,0.0998,,45275,7910,59.6,runs/lane_2.rst
top-4,corr_top,place,func_h,clk_h,-100.6,-17760.9,37.7,,,106715,147027,63.8,runs/top_4.rst
top-4,corr_top,place,func_h,hclk,796.5,0.0,43.0,,,106715,147027,63.8,runs/top_4.rst
top-4,corr_top,place,func_h,smp_clk,4896.2,0.0,41.8,,,106715,147027,63.8,runs/top_4.rst
top-4,corr_top,place,func_l,clk_l,412.0,0.0,37.7,,,106715,147027,63.8,runs/top_4.rst
top-4,corr_top,place,func_l,clk_h,703.7,0.0,45.7,,,106715,147027,63.8,runs/top_4.rst
lane-3,corr_lane,grt,func_h,clk_h,3.6,0.0,6.0,0,,49072,8531,64.3,runs/lane_3.rst
lane-3,corr_lane,grt,func_h,clk_l,1462.7,0.0,24.6,0,,49072,8531,64.3,runs/lane_3.rst
top-4,corr_top,cts,func_h,clk_h,-148.3,-88755.4,3.7,,,119147,148741,64.5,runs/top_4.rst
top-4,corr_top,cts,func_h,clk_l,1477.0,0.0,17.0,,,119147,148741,64.5,runs/top_4.rst
top-4,corr_top,cts,func_h,hclk,773.8,0.0,15.3,,,119147,148741,64.5,runs/top_4.rst
top-4,corr_top,cts,func_h,smp_clk,4865.5,0.0,7.2,,,119147,148741,64.5,runs/top_4.rst
lane-3,corr_lane,route,func_h,clk_h,75.7,0.0,-16.3,0,3198,49072,8531,64.3,runs/lane_3.rst
lane-3,corr_lane,route,func_h,clk_l,1480.9,0.0,15.5,0,3198,49072,8531,64.3,runs/lane_3.rst
top-5,corr_top,cts,func_h,clk_h,-321.1,-248807.3,3.5,,,119367,148735,64.5,runs/top_5.rst
top-5,corr_top,cts,func_h,clk_l,1477.0,0.0,17.0,,,119367,148735,64.5,runs/top_5.rst
top-5,corr_top,cts,func_h,hclk,773.8,0.0,15.3,,,119367,148735,64.5,runs/top_5.rst
top-5,corr_top,cts,func_h,smp_clk,4865.5,0.0,7.2,,,119367,148735,64.5,runs/top_5.rst
lane-4,corr_lane,grt,func_h,clk_h,-7.6,-7.6,3.3,0,,49503,8567,64.5,runs/lane_4.rst
lane-4,corr_lane,grt,func_h,clk_l,1462.7,0.0,24.6,0,,49503,8567,64.5,runs/lane_4.rst
lane-4,corr_lane,route,func_h,clk_h,-64.2,-2166.5,-9.0,0,2324,49503,8567,64.5,runs/lane_4.rst
lane-4,corr_lane,route,func_h,clk_l,1463.8,0.0,23.1,0,2324,49503,8567,64.5,runs/lane_4.rst
top-5,corr_top,grt,func_h,clk_h,-374.3,-271347.0,-100.8,0,,124136,149133,64.7,runs/top_5.rst
top-5,corr_top,grt,func_h,clk_l,1473.8,0.0,18.0,0,,124136,149133,64.7,runs/top_5.rst
top-6,corr_top,cts,func_h,clk_h,-177.6,-108364.0,3.5,,,119466,148747,64.5,runs/top_6.rst
top-6,corr_top,cts,func_h,clk_l,1477.0,0.0,17.0,,,119466,148747,64.5,runs/top_6.rst
top-7,corr_top,place,func_h,clk_h,-317.5,-184659.9,37.2,,,110582,147622,64.1,runs/top_7.rst
top-7,corr_top,place,func_h,hclk,-166.3,-326.9,40.4,,,110582,147622,64.1,runs/top_7.rst
top-7,corr_top,place,func_h,smp_clk,-375.0,-745.1,41.3,,,110582,147622,64.1,runs/top_7.rst
top-7,corr_top,place,func_l,clk_l,243.6,0.0,37.2,,,110582,147622,64.1,runs/top_7.rst
top-7,corr_top,place,func_l,clk_h,706.4,0.0,44.2,,,110582,147622,64.1,runs/top_7.rst
top-8,corr_top,place,func_h,clk_h,-297.0,-187863.6,36.1,,,110534,147629,64.1,runs/top_8.rst
top-8,corr_top,place,func_h,hclk,784.4,0.0,40.8,,,110534,147629,64.1,runs/top_8.rst
top-8,corr_top,place,func_h,smp_clk,4758.6,0.0,41.3,,,110534,147629,64.1,runs/top_8.rst
top-8,corr_top,place,func_l,clk_l,262.5,0.0,36.1,,,110534,147629,64.1,runs/top_8.rst
top-8,corr_top,place,func_l,clk_h,704.6,0.0,45.3,,,110534,147629,64.1,runs/top_8.rst
lane-5,corr_lane,grt,func_h,clk_h,-7.6,-7.6,3.3,0,,49503,8567,64.5,runs/lane_5.rst
lane-5,corr_lane,route,func_h,clk_h,-64.2,-2166.5,-9.0,0,2324,49503,8567,64.5,runs/lane_5.rst
lane-5,corr_lane,route,func_h,clk_l,1463.8,0.0,23.1,0,2324,49503,8567,64.5,runs/lane_5.rst
top-8,corr_top,cts-setup-pass,func_h,clk_h,-404.6,-617678.0,-221.7,,,,,,runs/top_8.rst
top-9,corr_top,cts-setup-pass,func_h,clk_h,-192.3,-363900.5,-131.2,,,,,,runs/top_9.rst
top-10,corr_top,cts-stopped,func_h,clk_h,-283.7,-377991.9,-49.2,,,,,,runs/top_10.rst
top-11,corr_top,cts,func_h,clk_h,-284.1,-377876.3,5.8,,,120200,149205,64.7,runs/top_11.rst
top-11,corr_top,cts,func_h,clk_l,1479.2,0.0,16.3,,,120200,149205,64.7,runs/top_11.rst
top-11,corr_top,grt,func_h,clk_h,-293.4,-428844.0,-79.6,0,,120615,149315,64.8,runs/top_11.rst
top-11,corr_top,grt,func_h,clk_l,1476.8,0.0,17.0,0,,120615,149315,64.8,runs/top_11.rst
top-11,corr_top,grt,func_h,smp_clk,4741.3,0.0,-38.6,0,,120615,149315,64.8,runs/top_11.rst
top-11,corr_top,route,func_h,clk_h,-372.2,-533991.5,-96.3,0,913,120615,149315,64.8,runs/top_11.rst
top-11,corr_top,route,func_h,clk_l,1480.1,0.0,15.6,0,913,120615,149315,64.8,runs/top_11.rst
top-11,corr_top,route,func_h,smp_clk,4753.1,0.0,-63.8,0,913,120615,149315,64.8,runs/top_11.rst
top-12,corr_top,place,func_h,clk_h,-219.9,-130131.4,38.9,0.0990,,110477,147450,64.0,runs/top_12.rst
top-12,corr_top,place,func_h,clk_l,1478.6,0.0,42.8,0.0990,,110477,147450,64.0,runs/top_12.rst
top-12,corr_top,place,func_h,hclk,-156.8,-156.8,37.9,0.0990,,110477,147450,64.0,runs/top_12.rst
top-12,corr_top,place,func_h,smp_clk,-365.6,-365.6,40.5,0.0990,,110477,147450,64.0,runs/top_12.rst
top-12,corr_top,cts,func_h,clk_h,-202.2,-135728.2,4.8,,,120816,149085,64.7,runs/top_12.rst
top-12,corr_top,cts,func_h,clk_l,1479.3,0.0,16.3,,,120816,149085,64.7,runs/top_12.rst
top-12,corr_top,cts,func_h,hclk,826.3,0.0,7.7,,,120816,149085,64.7,runs/top_12.rst
top-12,corr_top,cts,func_h,smp_clk,4724.2,0.0,7.7,,,120816,149085,64.7,runs/top_12.rst
lane-6,corr_lane,grt,func_h,clk_h,-7.6,-7.6,3.3,0,,49503,8567,64.5,runs/top_13.rst
lane-6,corr_lane,route,func_h,clk_h,-64.2,-2166.5,-9.0,0,2324,49503,8567,64.5,runs/top_13.rst
top-13,corr_top,place,func_h,clk_h,-219.9,-130131.4,38.9,0.0990,,110477,147450,64.0,runs/top_13.rst
top-13,corr_top,cts,func_h,clk_h,-202.2,-135728.2,4.8,,,120816,149085,64.7,runs/top_13.rst
top-13,corr_top,grt,func_h,clk_h,-416.3,-365394.8,-351.7,0,,121713,149304,64.8,runs/top_13.rst
top-13,corr_top,grt,func_h,smp_clk,4745.7,0.0,3.0,0,,121713,149304,64.8,runs/top_13.rst
top-13,corr_top,route,func_h,clk_h,-450.2,-409880.7,-278.4,0,3340,121713,149304,64.8,runs/top_13.rst
top-13,corr_top,route,func_h,clk_l,1479.8,0.0,15.6,0,3340,121713,149304,64.8,runs/top_13.rst
top-13,corr_top,route,func_h,smp_clk,4748.8,0.0,-1.6,0,3340,121713,149304,64.8,runs/top_13.rst
top-14,corr_top,place,func_h,clk_h,-197.5,-186871.0,,,,,,,runs/top_14.rst
top-15,corr_top,place,func_h,clk_h,-219.9,-130131.4,38.9,,,,,,runs/top_15.rst
top-15,corr_top,cts,func_h,clk_h,-206.0,-144496.0,1.6,,,,,,runs/top_15.rst
top-15,corr_top,grt,func_h,clk_h,-373.9,-439178.2,-131.9,0,,,,,runs/top_15.rst
top-15,corr_top,route,func_h,clk_h,-405.2,-527461.2,-137.2,0,3159,121467,149294,64.8,runs/top_15.rst
top-15,corr_top,signoff,func_h,clk_h,-405.2,-524300.0,-116.7,0,3152,121467,149294,64.8,runs/top_15.rst
lane-7,corr_lane,cts,func_h,clk_h,2.3,0.0,5.8,,,47727,8447,63.6,runs/lane_7.rst
lane-7,corr_lane,route,func_h,clk_h,-50.6,-1405.9,-11.0,0,4692,47951,8467,63.8,runs/lane_7.rst
lane-8,corr_lane,grt,func_h,clk_h,-7.6,-7.6,3.3,0,,49503,8567,64.5,runs/lane_8.rst
lane-8,corr_lane,route,func_h,clk_h,-64.2,-2166.5,-9.0,0,2324,49503,8567,64.5,runs/lane_8.rst
lane-9,corr_lane,route,func_h,clk_h,-52.0,-69.1,2.2,0,2230,49587,8574,64.6,runs/lane_8.rst
lane-9,corr_lane,route,func_h,clk_l,1464.0,0.0,23.1,0,2230,49587,8574,64.6,runs/lane_8.rst
lane-9,corr_lane,signoff,func_h,clk_h,-52.0,-69.1,3.5,0,2170,49587,8521,,runs/lane_8.rst
top-16,corr_top,place,func_h,clk_h,-219.9,-130131.4,38.9,,,,,,runs/top_16.rst
top-16,corr_top,cts,func_h,clk_h,-206.0,-144496.0,1.6,,,,,,runs/top_16.rst
top-16,corr_top,grt,func_h,clk_h,-373.9,-439178.2,-131.9,0,,121467,149294,64.8,runs/top_16.rst
lane-10,corr_lane,place,func_h,clk_h,-1.3,-1.3,11.8,,,,,,runs/lane_10.rst
lane-10,corr_lane,route,func_h,clk_h,-52.0,-69.1,2.2,0,2230,49587,8574,64.6,runs/lane_10.rst
lane-10,corr_lane,signoff,func_h,clk_h,-52.0,-69.1,3.5,0,2170,49587,8521,,runs/lane_10.rst
trial-2,corr_top,place,func_h,clk_h,-250.5,-119654.6,-107.8,,,,,,runs/top_17.rst
trial-2,corr_top,cts,func_h,clk_h,-439.2,-169890.3,5.7,,,,,,runs/top_17.rst
top-17,corr_top,place,func_h,clk_h,-271.1,-98203.7,35.4,,,,,,runs/top_17.rst
top-17,corr_top,cts,func_h,clk_h,-210.3,-119983.5,5.7,,,,,,runs/top_17.rst
top-18,corr_top,place,func_h,clk_h,-331.2,-99350.6,39.3,,,,,,runs/top_17.rst
top-18,corr_top,cts,func_h,clk_h,-295.0,-155772.4,2.2,,,,,,runs/top_17.rst
top-18,corr_top,grt,func_h,clk_h,-313.6,-268667.5,-237.7,0,,122274,149594,64.9,runs/top_18.rst
top-18,corr_top,route,func_h,clk_h,-390.8,-348409.1,-274.5,0,7386,122274,149594,64.9,runs/top_18.rst
top-18,corr_top,signoff,func_h,clk_h,-390.8,-347100.0,-236.2,,,122274,149594,64.9,runs/top_18.rst
top-19,corr_top,cts,func_h,clk_h,-303.5,-245823.6,1.4,,,,,,runs/top_19.rst
top-19,corr_top,grt,func_h,clk_h,-234.0,-360932.4,-95.7,0,,135731,152494,66.2,runs/top_19.rst
top-19,corr_top,route,func_h,clk_h,-249.9,-353304.8,-92.3,0,793,135731,152494,66.2,runs/top_19.rst
top-19,corr_top,signoff,func_h,clk_h,-249.9,-353800.0,-87.5,,697,135731,152494,66.2,runs/top_19.rst
lane-11,corr_lane,grt,func_h,clk_h,-7.6,-7.6,3.3,0,,,,,runs/lane_11.rst
lane-11,corr_lane,route,func_h,clk_h,,,,0,2324,,,,runs/lane_11.rst
lane-11,corr_lane,eco,func_h,clk_h,,,,0,7,,,,runs/lane_11.rst
lane-12,corr_lane,clean,func_h,clk_h,,,,0,6,,,,runs/lane_12.rst
lane-12,corr_lane,final,func_h,clk_h,-51.6,-76.6,0.5,,6,,,,runs/lane_12.rst
lane-12,corr_lane,signoff,func_h,clk_h,-51.6,-76.6,2.5,,6,,,,runs/lane_12.rst
top-20,corr_top,place,func_h,clk_h,-303.1,-98887.2,38.3,,,,,,runs/top_20.rst
top-20,corr_top,cts,func_h,clk_h,-282.6,-328110.5,0.1,,,,,,runs/top_20.rst
top-20,corr_top,grt,func_h,clk_h,-185.2,-238494.4,-55.1,0,,135641,152512,66.2,runs/top_20.rst
top-20,corr_top,route,func_h,clk_h,-241.3,-241686.6,-55.6,0,0,135641,152512,66.2,runs/top_20.rst
top-20,corr_top,signoff,func_h,clk_h,-241.3,-240400.0,-52.9,,,135641,152512,66.2,runs/top_20.rst
