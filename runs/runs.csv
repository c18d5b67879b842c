run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,lanes,commit
trial_placement,trial-1,place,0.022,0.000,0.015,,,8380.3,57070,4,9f5a409
