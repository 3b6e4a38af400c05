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
place-09,update,"as place-08, slow and fast corners",placement,207259,230515,34585,58,-272.1,-74.5,+20.5,not routed,not routed,8.7,1 min 57 s (floorplan and placement),clock_tree.rst
cts-01,as place-09,"tree, SRAM wrapper gates ICGx1 where placed",clock tree,207259,251400,36759,60,-218.1,-81.7,+1.8,not routed,not routed,,1 min 16 s,clock_tree.rst
grt-01,as place-09,"tree of cts-01, layer adjustment 0.25",global route,207259,262783,37776,61,-309.1,-120.0,-5.9,11395,not routed,,1 min 28 s,global_route.rst
cts-02,as place-09,tap search through buffers only,clock tree,207259,264560,37774,61,-537.4,-446.4,+0.8,not routed,not routed,,1 min 20 s,clock_tree.rst
cts-03,as place-09,"SRAM wrapper gates ICGx4 beside the macro pin, taps through inverter pairs",clock tree,207259,251447,36609,60,-87.2,-16.8,+1.1,not routed,not routed,,2 min 3 s,clock_tree.rst
grt-03,as place-09,"tree of cts-03, adjustment 0.15 on M2 to M4, 0 above",global route,207259,259419,37343,61,-70.6,-26.3,+2.7,195,not routed,,1 min 10 s,global_route.rst
grt-05,as place-09,"tree of cts-03, 0.10 on M2 and M3, 0 above",global route,207259,259340,37334,61,-60.3,-21.4,+3.0,6,not routed,,1 min 6 s,global_route.rst
grt-06,as place-09,"tree of cts-03, 0.05 on M2 and M3, 0 above",global route,207259,259536,37341,61,-53.3,-15.5,+1.8,1,not routed,,1 min 6 s,global_route.rst
grt-07,as place-09,"tree of cts-03, 0.05 on M2, 0 above, 100 rounds",global route,207259,259481,37404,61,-65.0,-25.5,+4.0,1,not routed,,1 min 6 s,global_route.rst
place-10,two luma lanes,as place-09,placement,185296,208321,31557,59,-207.8,-54.6,+18.6 (ideal clocks),not routed,not routed,8.1,1 min 37 s,lane_count.rst
place-11,"two lanes, 40 scan chains, band store and core register fixes",as place-10,placement,184178,208079,31528,59,-264.4,-29.6,+20.4 (ideal clocks),not routed,not routed,8.1,3 min (4 threads),clock_tree.rst
cts-04,as place-11,"cts-03, enable flops of the root gates found through their inverters",clock tree,184178,228518,33619,60,-158.5,-41.2,+2.2,not routed,not routed,,2 min (4 threads),clock_tree.rst
grt-08,as place-11,tree of cts-04,global route,184178,236609,34399,61,-53.2,-13.0,-2.3,0,not routed,,2 min (4 threads),clock_tree.rst
place-12,"ingress, scheduler and back-end timing fixes; constant-slice writes",as place-11,placement,188010,208891,31780,58,-193.7,-10.1,-3.6 (ideal clocks),not routed,not routed,5.5,3 min,rtl_timing.rst
cts-05,as place-12,as cts-04,clock tree,188010,245918,35391,61,-81.0,-16.5,+0.8,not routed,not routed,,3 min,rtl_timing.rst
grt-09,as place-12,tree of cts-05,global route,188010,247179,35486,61,-118.5,-18.9,-177.0,1,not routed,,9 min,rtl_timing.rst
place-13,"second round of ingress and scheduler fixes",as place-12,placement,not kept,208159,31848,not kept,-149.0,-3.9,+20.4 (ideal clocks),not routed,not routed,5.6,3 min (4 threads),rtl_timing.rst
place-14,"second round of back-end fixes on place-13",as place-12,placement,178539,199638,31247,59,-152.0,-5.7,+20.4 (ideal clocks),not routed,not routed,5.8,1 min,rtl_timing.rst
cts-06,as place-14,as cts-04,clock tree,178539,225841,33746,61,-85.3,-17.8,+0.9,not routed,not routed,,1 min,rtl_timing.rst
grt-10,as place-14,tree of cts-06,global route,178539,236495,34618,61,-76.9,-12.3,+1.5,0,not routed,,2 min,rtl_timing.rst
place-15,"third round of ingress and back-end fixes",as place-14,placement,179207,203726,31643,not kept,-208.3,-58.1,+20.6 (ideal clocks),not routed,not routed,5.0,1 min,rtl_timing.rst
cts-07,as place-15,as cts-04,clock tree,179207,245102,35502,not kept,-255.2,-139.3,-1.7,not routed,not routed,,2 min,rtl_timing.rst
place-16,"third round of back-end fixes only",as place-14,placement,178887,199424,31190,58,-146.7,-6.0,+20.4 (ideal clocks),not routed,not routed,6.0,1 min,rtl_timing.rst
cts-08,as place-16,as cts-04,clock tree,178887,226284,33756,61,-89.6,-2.1,+3.0,not routed,not routed,,1 min,rtl_timing.rst
grt-11,as place-16,tree of cts-08,global route,178887,236473,34658,61,-160.2,-23.0,-1.5,9,not routed,,4 min,rtl_timing.rst
grt-12,as place-16,"tree of cts-08, evened out on a first global route",global route,178887,239161,34756,61,-74.6,-2.0,+1.9,9,not routed,,3 min,clock_tree.rst
place-17,commit 2015e34 (granted slot per link),as place-16,placement,180391,200925,31340,58,-110.2,-1.5,+20.5 (ideal clocks),not routed,not routed,5.9,1 min,detailed_route.rst
cts-09,as place-17,as cts-08,clock tree,180391,221645,33387,60,-43.9,-1.8,+2.4,not routed,not routed,,2 min,detailed_route.rst
grt-13,as place-17,as grt-12,global route,180391,230857,34188,61,-12.9,-0.06,+3.8,0,not routed,,3 min,detailed_route.rst
cts-10,commit f3d914b,"as cts-08, repair at high effort (experiment, not kept)",clock tree,178887,222135,33459,60,-52.7,-1.4,+9.4,not routed,not routed,,2 min,detailed_route.rst
grt-14,as cts-10,"as grt-12, repair at high effort (experiment, not kept)",global route,178887,232403,34213,61,-130.0,-1.2,+4.9,2,not routed,,3 min,detailed_route.rst
grt-15,as place-17,"placement density 0.64 (experiment, not kept)",global route,180391,231764,34138,61,-17.0,-0.18,+2.1,1,not routed,,5 min,detailed_route.rst
route-01,as place-17,"detailed route from grt-13, macros of a column abutting",detailed route,180391,230857,34188,61,not extracted (49 shorts),not extracted,not extracted,0,74,,4 min,detailed_route.rst
place-18,as place-17,2.16 um between the macros of a column,placement,180391,200083,31282,58,-115.3,-2.7,+20.4 (ideal clocks),not routed,not routed,5.4,1 min,detailed_route.rst
cts-11,as place-18,as cts-08,clock tree,180391,224653,33683,60,-11.0,-0.29,+0.9,not routed,not routed,,2 min,detailed_route.rst
grt-16,as place-18,as grt-12,global route,180391,232166,34337,61,-45.4,-1.5,+9.6,1,not routed,,3 min,detailed_route.rst
route-02,as place-18,detailed route from grt-16,detailed route,180391,232166,34337,61,-27.2,-0.59,-9.6,1,0,,2 min,detailed_route.rst
route-03,as place-18,"as route-02, then timing repair on the extracted layout",detailed route,180391,232175,34336,61,-6.1,-0.01,+0.2,1,0,,3 min,detailed_route.rst
grt-17,as place-18,"pin channels of 14 um (experiment, not kept)",global route,180391,231731,34338,61,-61.9,-0.35,-1.4,1,not routed,,3 min,detailed_route.rst
grt-18,as place-18,"no repair at global route (experiment, not kept)",global route,180391,224653,33634,60,-142.2,-26.4,-24.0,1,not routed,,2 min,detailed_route.rst
grt-19,as place-18,"a whole global route after the repairs (experiment, not kept)",global route,180391,232166,34337,61,-45.4,-2.2,-0.5,6,not routed,,3 min,detailed_route.rst
route-04,as place-18,"estimates from the extraction rules at every stage (experiment, not kept)",detailed route,180391,220955,33301,60,not extracted,not extracted,not extracted,4,198 after 10 rounds (stopped),,10 min,detailed_route.rst
place-19,commit 39ee54d (base per egress block; idle gating),as place-18,placement,180232,202652,31578,58,-196.6,-20.1,-4.7 (ideal clocks),not routed,not routed,5.5,1 min,detailed_route.rst
cts-12,as place-19,as cts-11,clock tree,180232,226859,34226,61,+1.5,0,+5.2,not routed,not routed,,2 min,detailed_route.rst
grt-20,as place-19,as grt-16,global route,180232,234944,34679,61,-56.8,-2.4,+10.0,0,not routed,,3 min,detailed_route.rst
route-05,as place-19,as route-03,detailed route,180232,234944,34674,61,-12.8,-0.20,+8.8,0,0,,3 min,detailed_route.rst
route-06,as place-19,"as route-05, with scan_en free in the repair after routing",detailed route,180232,234966,34676,61,-16.7,-0.21,+8.8,0,0,,3 min,placement_repair.rst
place-20,commit e1c91ae (RTL of 39ee54d),"enable tree buffered and setup repaired after placement",placement,180232,202064,31496,59,-14.3,-0.01,-4.4 (ideal clocks),not routed,not routed,5.4,2 min,placement_repair.rst
cts-13,as place-20,as cts-12,clock tree,180232,226124,33957,61,-42.6,-1.5,+5.1,not routed,not routed,,2 min,placement_repair.rst
grt-21,as place-20,as grt-20,global route,180232,236393,34738,61,-61.7,-2.8,+2.6,0,not routed,,1 min,placement_repair.rst
route-07,as place-20,as route-06,detailed route,180232,236417,34736,61,+2.1,0,-2.3,0,0,7.2,4 min,placement_repair.rst
place-21,RTL of 39ee54d,"link and AXI port registers fenced at their pins",placement,180232,201939,31505,59,+18.8,0,+20.7 (ideal clocks),not routed,not routed,4.9,1 min 23 s,closure.rst
grt-22,as place-21,as grt-21,global route,180232,233614,34467,61,-33.7,-0.77,+2.0,0,not routed,,6 min with the tree,closure.rst
grt-23,commit 7b59889 without the latency changes (ingress head gates),"as grt-22, M7 straps at 0.288 um",global route,179499,231216,34376,61,-68.9,-0.67,+4.8,6 edges,not routed,,7 min from synthesis,closure.rst
route-08,as grt-23,"as route-07, started past the overflow gate",detailed route (stopped in the repair),179499,,,,,,,,220 to 510 for 20 min,,30 min,closure.rst
place-24,commit 7b59889,as grt-23,placement,180828,203675,31664,59,-27.7,-0.03,+21.2 (ideal clocks),not routed,not routed,5.7,2 min,closure.rst
cts-15,as place-24,as cts-13,clock tree,180828,230083,34151,61,-82.9,-4.98,+4.0,not routed,not routed,,2 min,closure.rst
grt-24,as place-24,as grt-22,global route,180828,238308,34828,61,+1.4,0,+4.9,0,not routed,,1 min,closure.rst
route-09,as place-24,as route-07 (hold read once per corner in the report),detailed route,180828,238323,34829,61,-13.5,-1.94,+8.6,0,0,,3 min,closure.rst
route-10,as place-24,"port hold chains removed before the routed repair",detailed route,180828,234710,34529,61,-16.7,-0.26,+8.7,0,0,,4 min,closure.rst
cts-16,as place-24,"SRAM gate taps searched over 80 um",clock tree,180828,230188,34130,61,-83.5,-5.02,+1.1,not routed,not routed,,2 min,closure.rst
grt-25,as place-24,as cts-16,global route,180828,234263,34463,61,+0.2,0,+7.0,0,not routed,,1 min,closure.rst
route-11,as place-24,as route-10 with cts-16,detailed route,180828,230093,34147,61,+4.5,0,-11.4,0,0,,4 min,closure.rst
place-25,as place-24,"AXI fence dropped",placement (stopped),180828,203521,31696,59,-107.1,-10.2,+20.5 (ideal clocks),not routed,not routed,5.2,2 min,closure.rst
route-12,as place-24,"as route-11, repair hold margin 20 ps",detailed route (stopped in the repair),180828,,,,,,,,,,10 min,closure.rst
route-13,as place-24,"as route-11, constraints read again on extracted wires in the repair",detailed route (stopped in the repair),180828,,,,,,,,,,8 min,closure.rst
route-14,commit 4360730,"route-11 with the scripted hold stage on the routed database",detailed route,180828,231105,34219,61,+1.3,0,+3.2,0,0,,5 min,closure.rst
cts-17,as place-24,"tree stage against the register clock pins' own mean (commit 7c18d4d without the lead of 80 ps for the coefficients)",clock tree,180828,229544,34128,60,-85.1,-3.03,+3.9,not routed,not routed,,2 min,closure2.rst
grt-26,as place-24,"cts-17, SRAM gates more than 20 ps off their lead tapped again after the first global route (not kept)",global route,180828,236564,34719,61,+3.1,0,+0.8,12,not routed,,1 min,closure2.rst
grt-27,as place-24,"as grt-26, two tap passes with a global route between (not kept)",global route,180828,233059,34439,61,+3.4,0,+4.4,12,not routed,,1 min,closure2.rst
grt-28,as place-24,"cts-17 without a second tap",global route,180828,237089,34762,61,-37.9,-0.07,+9.8,12,not routed,,1 min,closure2.rst
place-26,commit 8eebb82,"filter lanes' gate split from the pass-through gate",placement,179286,204325,31732,58,-63.4,-0.46,+21.0,not routed,not routed,6.7,2 min,closure2.rst
cts-18,commit 8eebb82,as cts-17 with the coefficient lead of 80 ps (flow of commit 7c18d4d),clock tree,179286,231240,34263,60,+0.6,0,+6.9,not routed,not routed,,2 min,closure2.rst
grt-29,commit 8eebb82,as cts-18,global route,179286,244036,35495,61,-89.6,-20.84,-0.5,7,not routed,,1 min,closure2.rst
cts-19,commit 8eebb82,flow of commit a8997d7 (route-14's),clock tree,179286,231084,34281,60,-5.4,-0.03,+10.0,not routed,not routed,,2 min,closure2.rst
grt-30,commit 8eebb82,as cts-19,global route,179286,243442,35418,61,-153.6,-15.57,+0.6,6,not routed,,1 min,closure2.rst
grt-31,commit 8eebb82,"grt-29 with clock nets above the leaves on M4 to M7 (no change, not kept)",global route,179286,244036,35495,61,-89.6,-20.84,-0.5,7,not routed,,1 min,closure2.rst
place-27,commit abb7bc0,"back half at one beat a cycle",placement,182818,204966,32157,58,-60.2,-0.06,+20.9,not routed,not routed,6.3,2 min,closure2.rst
cts-20,commit abb7bc0,as cts-18,clock tree,182818,232163,34758,60,-13.3,-0.24,+0.8,not routed,not routed,,2 min,closure2.rst
grt-33,commit abb7bc0,as cts-20,global route,182818,242649,35585,61,-10.9,-0.16,+2.6,13 congested gcells,not routed,,1 min,closure2.rst
route-15,commit abb7bc0,"grt-33, detailed routing started with its 13 congested gcells listed",detailed route,182818,238524,35262,61,-7.1,-0.03,+6.0,0,0,,6 min,closure2.rst
place-28,commit abb7bc0,"registers that the arbitration revision reads (u_scheduler.contributors) kept through the removal of dead logic",placement,182818,206103,32270,58,+30.1,0,+21.5,not routed,not routed,6.5,2 min,closure2.rst
cts-21,commit abb7bc0,as place-28,clock tree,182818,233974,35069,60,-11.3,-0.14,+1.5,not routed,not routed,,2 min,closure2.rst
grt-34,commit abb7bc0,as place-28,global route,182818,243553,35811,61,-50.6,-0.24,+9.4,1,not routed,,1 min,closure2.rst
route-16,commit abb7bc0,"as place-28, detailed routing started from grt-34",detailed route,182818,239207,35474,61,-11.1,-0.16,+5.3,0,0,,9 min,closure2.rst
route-17,commit abb7bc0,"route-16 with the repair on the extracted layout as a stage after the hold stage, clock cells locked",detailed route,182818,239209,35472,61,+0.5,0,+5.3,0,0,,6 min,closure2.rst
route-18,commit abb7bc0,"route-17 with a buffer of its own at each register clock pin over 55 ps at TT after detailed routing (the lanes' gate enable flop, 98.5 ps)",detailed route,182818,239210,35472,61,+0.5,0,+5.3,0,0,,6 min,closure2.rst
place-29,commit abb7bc0,"as place-28 in the outline frozen at the first RTL freeze (core 609.12 x 203.04 um, 55.1% at the start); place-28 to route-18 had been sized again from the new netlist (615.60 x 205.20 um)",placement,182784,206626,32666,60,-27.9,-0.36,+21.1,not routed,not routed,6.6,2 min,closure2.rst
cts-22,commit abb7bc0,as place-29,clock tree,182784,235749,35126,62,-0.8,-0.00,-25.2,not routed,not routed,,2 min,closure2.rst
grt-35,commit abb7bc0,as place-29,global route,182784,243525,35776,62,-4.0,-0.01,+9.8,1,not routed,,1 min,closure2.rst
route-19,commit abb7bc0,"as place-29; route stage with the clock-pin step, and cells locked for the hold and clock-pin steps freed again by list (taps had been freed and moved since route-16)",detailed route,182784,240142,35494,62,+0.4,0,+5.1,0,0,,7 min,closure2.rst
route-20,commit abb7bc0,"as route-19, with the hold stage after routing keeping 12 ps at SRAM inputs (17 delay cells)",detailed route,182784,240158,35495,62,+0.4,0,+5.1,0,0,7.96,8 min,closure2.rst
place-30,commit 7d18f07 without the virtual-boundary mend,flow of commit f8d2329 on the STATUS busy and strip progress mends,placement,185203,207611,32423,59,-323.3,-0.51,+20.5,not routed,not routed,5.5,part of a 16 min run to routing,mends.rst
cts-23,as place-30,as place-30,clock tree,185203,229336,34613,61,-102.8,-14.71,+1.4,not routed,not routed,,part of a 16 min run to routing,mends.rst
grt-36,as place-30,as place-30,global route,185203,239204,35646,62,-6.4,-0.09,+0.5,0,not routed,,part of a 16 min run to routing,mends.rst
route-21,as place-30,as place-30,detailed route (stopped on unrouted nets after the repair),185203,,,,+3.4,0,-90.4,0,"1,162 opens",,16 min,mends.rst
place-31,commit 7d18f07,flow of commit f8d2329,placement,185175,208789,32548,59,+0.9,0,+20.9,not routed,not routed,6.3,part of a 16 min run to routing,mends.rst
cts-24,commit 7d18f07,as place-31,clock tree,185175,239584,35469,61,-115.9,-28.17,+1.2,not routed,not routed,,part of a 16 min run to routing,mends.rst
grt-37,commit 7d18f07,as place-31,global route,185175,251155,36424,62,-90.8,-15.85,+1.0,1,not routed,,part of a 16 min run to routing,mends.rst
route-22,commit 7d18f07,as place-31,detailed route (stopped at the clock-pin stage on extraction),185175,,,,+4.1 after the repair,0,+5.1 after the repair,1,61,,16 min,mends.rst
eco0-1,commit 7d18f07,make eco REV=0 on route-20 with whole cones,ECO sizing (stopped),185175,,,,-284.4 (sizing estimate),-35.48,,not routed,not routed,,10 min,mends.rst
eco0-3,commit 7d18f07 with the lanes' boundary rows from the first row,make eco REV=0 on route-20 with whole cones,ECO routed repair,186586,241873,35683,62,-268.7,-36.09,+5.0,0,0,,5 min,mends.rst
eco0-5,mended RTL with the chroma and classifier decodes over kept nets,make eco REV=0 on route-20 with leaf cuts (eco/rev0/leaf_cuts.txt),ECO routed repair,186669,241536,35619,62,+2.1,0,+6.6,0,0,,5 min,mends.rst
eco0-6,commit 27819ce,"as eco0-5, with the sizing held to the changed endpoints; wrong in 180 registers, which the sign-off found",ECO routed repair,186669,240602,35536,62,+0.4,0,+5.1,0,0,7.98,7 min,mends.rst
eco1-1,commit 27819ce with eco/rev1,"make eco REV=1 on eco0-6, whose 180 wrong registers it kept",ECO routed repair,186617,240778,35558,62,+2.0,0,+5.1,0,0,8.05,6 min,mends.rst
eco2-1,commit 27819ce with eco/rev1 and eco/rev2,"make eco REV=2 on eco1-1, whose 180 wrong registers it kept",ECO routed repair,186496,240912,35571,62,+2.0,0,+5.1,0,0,8.08,7 min,mends.rst
eco0-7,commit 27819ce,"make eco REV=0 on route-20 with leaf cuts, commit 3ae2a40: cones proved register by register, 180 endpoints found wrong in round 1 taken whole in round 2",ECO routed repair,186669,240781,35551,62,+0.5,0,+5.1,0,0,8.00,8 min,mends.rst
eco1-2,commit 27819ce with eco/rev1,"make eco REV=1 on eco0-7, commit 3ae2a40",ECO routed repair,186617,240947,35573,62,+0.5,0,+5.1,0,0,8.07,4 min,mends.rst
eco2-2,commit 27819ce with eco/rev1 and eco/rev2,"make eco REV=2 on eco1-2, commit 3ae2a40: proved in round 1",ECO routed repair,186496,241075,35585,62,+2.0,0,+5.1,0,0,8.10,4 min,mends.rst
