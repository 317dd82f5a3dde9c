run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
hsd_slice place 1,place,-322.6,-106465.5,5.6,,,6275.7
hsd_slice place 2,place,1.3,0.0,5.6,0,,6022.1
hsd_top place 1,place,-109.0,-5577.8,-85.1,,,4607.2
hsd_top place 2,place,-356.6,-50783.0,-83.3,,,3709.5
hsd_top place 3,place,-48.4,-1685.4,-81.7,59625,,3824.3
hsd_top place 4,place,-10.8,-42.2,-72.2,56315,,3799.9
hsd_slice route 1,global_route,5.4,0.0,10.0,0,,
hsd_slice route 2,global_route,9.3,0.0,10.0,0,,6891.9
hsd_slice route 2,route,26.1,0.0,-1.4,0,0,6891.9
hsd_slice route 2,signoff,28.4,0.0,-8.3,0,0,6891.9
hsd_slice eco 1,eco,11.1,0.0,9.1,0,0,6900.9
hsd_slice eco 1,signoff,0.4,0.0,9.1,0,0,6900.9
hsd_slice eco 2,eco,27.8,0.0,9.1,0,0,6900.9
hsd_slice eco 2,signoff,29.4,0.0,9.1,0,0,6900.9
hsd_top place 5,place,7.2,0.0,-79.6,398290,,3796.3
hsd_top route 1,place,-70.2,-76.5,-81.7,0,,3791.3
hsd_top route 1,cts,-235.5,-11325.6,-500.8,,,
hsd_top route 2,cts,7.0,0.0,6.1,,,
hsd_top route 3,place,5.0,0.0,-79.2,1225,,3802.1
hsd_top route 4,place,5.0,0.0,-79.2,1899,,3802.1
hsd_top route 4,cts,8.4,0.0,6.1,,,
hsd_top route 6,place,-357.3,-3477.9,-71.3,0,,4638.3
hsd_top route 6,cts,-19.3,-19.3,5.1,,,
hsd_top route 6,global_route,-21.1,-41.5,10.0,0,,
hsd_top route 7,place,-449.7,-5367.3,-72.1,0,,4637.3
hsd_top route 7,cts,9.3,0.0,4.9,,,
hsd_top route 7,global_route,-48.9,-343.1,10.0,0,,
hsd_top route 8,global_route,2.8,0.0,10.0,0,,
hsd_top route 9,place,-449.7,-5367.3,-72.1,0,,4637.3
hsd_top route 9,cts,9.3,0.0,4.9,,,
hsd_top route 9,global_route,-74.1,-1642.3,10.0,0,,
hsd_top route 10,place,-307.1,-100964.9,-31.6,0,,4716.3
hsd_top route 10,cts,-35.0,-35.0,6.7,,,
hsd_top route 10 first try,global_route,-61.0,-61.0,10.0,0,,
hsd_top route 10,global_route,4.6,0.0,10.0,0,,
hsd_top route 10,route,-9.7,-88.2,-35.0,,2827,5739.2
hsd_top route 11,place,-307.1,-100964.9,-31.6,0,,4723.1
hsd_top route 11,cts,-9.1,-9.1,7.4,,,
hsd_top route 11,global_route,15.2,0.0,10.0,0,,
hsd_top route 11,route,26.1,0.0,-59.0,,133,5745.2
hsd_slice route 3,place,7.8,0.0,5.6,0,,6026.4
hsd_slice route 3,global_route,6.2,0.0,10.0,0,,
hsd_slice route 3,route,14.0,0.0,5.4,0,0,
hsd_slice route 3,eco,14.0,0.0,10.0,0,42,6887.5
hsd_slice route 3,signoff,15.6,0.0,10.0,0,0,6893.5
hsd_top route 12,place,-220.2,-9161.2,-83.2,0,,4664.2
hsd_top route 12,cts,18.1,0.0,7.8,,,
hsd_top route 12,global_route,15.2,0.0,10.0,0,,
hsd_slice route 3,eco from guides,15.7,0.0,8.6,0,0,
hsd_slice route 3,signoff,15.2,0.0,8.6,0,0,6895.4
hsd_top route 13,place,-220.2,-9161.2,,0,,4664.2
hsd_top route 13,cts,18.1,0.0,7.4,,,
hsd_top route 13,global_route,15.2,0.0,10.0,0,,
hsd_top route 13,route,-18.8,-369.7,-46.3,,1679,
hsd_top route 13,eco,-19.5,-435.4,4.9,,5,
hsd_slice route 3 feed points,signoff,15.2,0.0,8.6,0,0,6895.4
hsd_top route 14,place,-220.2,-9161.2,,0,,4664.2
hsd_top route 14,cts,18.1,0.0,7.4,,,
hsd_top route 14,global_route,14.9,0.0,10.0,0,,
hsd_top route 14,route,-17.1,-191.1,-6.8,,2,5735.3
hsd_top route 14,eco,-18.1,-201.5,6.2,,241,
hsd_top route 15,place,-183.5,-4373.5,,0,,4684.8
hsd_top route 15,cts,16.9,0.0,6.7,,,
hsd_top route 15,global_route,39.7,0.0,10.0,0,,
hsd_top route 15,route,2.0,0.0,-35.8,,0,5773.0
hsd_top route 15,eco,18.5,0.0,5.4,,0,
hsd_top route 15 eco 2,eco,-3.6,-12.7,2.9,,0,
hsd_top route 15 eco 2,vt_swap,19.0,0.0,2.9,,0,
hsd_top release,global_route,39.2,0.0,10.0,0,,
hsd_top release,route,7.0,0.0,-33.7,,0,
hsd_top release eco 1,eco,16.0,0.0,6.6,,992,
hsd_top release eco 2,eco,18.1,0.0,6.3,,727,
hsd_top release eco 3,eco,17.5,0.0,-2.3,,0,
hsd_top release a7dfd4e,global_route,43.7,0.0,10.0,0,,
hsd_top release a7dfd4e,route,-7.7,-8.1,-42.3,,0,
hsd_top release a7dfd4e eco,eco,16.4,0.0,9.6,,0,
