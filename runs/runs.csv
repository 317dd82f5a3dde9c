run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
hsd_slice place 1,place,-322.6,-106465.5,5.6,,,6275.7
hsd_slice place 2,place,1.3,0.0,5.6,0,,6022.1
hsd_top place 1,place,-109.0,-5577.8,-85.1,,,4607.2
hsd_top place 2,place,-356.6,-50783.0,-83.3,,,3709.5
hsd_top place 3,place,-48.4,-1685.4,-81.7,59625,,3824.3
hsd_top place 4,place,-10.8,-42.2,-72.2,56315,,3799.9
