run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
hsd_slice place 1,place,-322.6,-106465.5,5.6,,,6275.7
hsd_slice place 2,place,1.3,0.0,5.6,0,,6022.1
