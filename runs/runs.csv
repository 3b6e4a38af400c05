run,rtl,settings,stage reached,synthesized cells,placed cells,cell area um2,utilization %,WNS ps,TNS ns,hold ps,overflow,DRC,SLVT %,run time,record
place-01,first synthesis,density 0.55,placement,211361,242557,35878,59,-349.0,-218.4,not timed,not routed,not routed,16.6,1 min 46 s,rtl_place.rst
place-02,update,density 0.55,placement,206795,235905,35072,59,-322.3,-196.3,not timed,not routed,not routed,13.0,2 min,place_density.rst
place-02d,update,density 0.70,placement,206795,232625,34866,59,-256.1,-150.8,not timed,not routed,not routed,13.4,1 min 30 s,place_density.rst
place-03,update,density 0.55,placement,193472,219898,33449,58,-447.9,-156.9,not timed,not routed,not routed,14.6,2 min 6 s,alf_store.rst
place-03d,update,density 0.70,placement,193472,218505,33382,58,-291.0,-69.5,not timed,not routed,not routed,16.0,1 min 30 s,place_density.rst
place-03e,update,density 0.80,placement,193472,217704,33307,58,-334.1,-91.2,not timed,not routed,not routed,14.1,1 min 30 s,place_density.rst
place-04,update,"ALF store in the wall, new shares, density 0.70",placement,193777,218375,32973,58,-242.2,-147.7,not timed,not routed,not routed,14.9,2 min,alf_store.rst
place-05,update,as place-04,placement,202665,224611,33739,58,-186.3,-59.5,not timed,not routed,not routed,9.3,2 min,
place-06,snapshot,as place-04,placement,201064,224066,33670,58,-333.2,-97.3,not timed,not routed,not routed,12.3,2 min 30 s,reset_bound.rst
place-06b,snapshot,reset synchronizers beside the pins,placement,201064,224150,33625,58,-596.4,-1109.2,+20.4 (ideal clocks),not routed,not routed,9.8,2 min,reset_bound.rst
place-06c,snapshot,density limits kept to the end,failed in detailed placement (DPL-0033),201064,,,,,,,,,,1 min,eco_room.rst
place-07,snapshot,two-period reset bound,placement,201064,223950,33632,58,-296.3,-58.3,+20.4 (ideal clocks),not routed,not routed,10.6,2 min,rtl_place.rst
place-08,update,as place-07,placement,207259,230114,34506,58,-221.7,-36.2,+20.5 (ideal clocks),not routed,not routed,9.3,1 min 28 s (floorplan and placement); the same figures from a clean copy,rtl_place.rst
