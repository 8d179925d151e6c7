run,level,revision,stage reached,cells,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,record
lane_gp_1a,sjt_lane,base,floorplan (ORFS rules raced under make -j),49094,,,,,,,lane_gp_1.rst
lane_gp_1a,sjt_lane,final,floorplan (ORFS rules raced under make -j),51046,,,,,,,lane_gp_1.rst
lane_gp_1,sjt_lane,base,global placement,49094,-60.6,-345.4,-0.3,,,7637.5,lane_gp_1.rst
lane_gp_1,sjt_lane,final,global placement,51046,-5.5,-6.6,-0.3,,,7918.9,lane_gp_1.rst
lane_gp_2,sjt_lane,base,global placement,49094,-37.1,-318.2,-3.1,,,7637.5,lane_gp_2.rst
lane_gp_2,sjt_lane,final,global placement,51046,-10.1,-10.1,-0.2,,,7918.9,lane_gp_2.rst
lane_gp_2,sjt_lane,base,detailed placement,49094,-35.9,-301.5,-3.3,,,7637.5,lane_gp_2.rst
lane_gp_2,sjt_lane,final,detailed placement,51046,-9.0,-9.0,-0.3,,,7918.9,lane_gp_2.rst
tile_gp_1,sjt_tile,base,global placement,42624,-332.8,-1379509.3,-13.4,,,7115.3,tile_gp_1.rst
tile_gp_2a,sjt_tile,base,global placement,42624,-365.7,-94314.1,-13.9,,,7115.3,tile_gp_2.rst
tile_gp_2,sjt_tile,base,global placement,42624,-394.5,-131936.2,-11.1,,,7115.3,tile_gp_2.rst
tile_gp_2w,sjt_tile,base,global placement (56.16 um spine trial),42624,-334.5,-53308.6,-11.8,,,7115.3,tile_gp_2.rst
lane_cts_1,sjt_lane,base,clock tree with repair,49094,-50.9,-873.0,-40.8,,,,lane_cts_1.rst
lane_cts_1,sjt_lane,final,clock tree with repair,51046,0.4,0.0,-46.7,,,,lane_cts_1.rst
lane_cts_1r,sjt_lane,base,global placement (port region; diverged GPL-0307),49094,,,,,,,lane_cts_1.rst
lane_gp_4a,sjt_lane,base,global placement,48585,-36.3,-499.1,-0.2,,,7278.3,lane_gp_3.rst
lane_gp_4a,sjt_lane,final,global placement,50531,-49.8,-898.3,-2.4,,,7561.3,lane_gp_3.rst
lane_gp_4b,sjt_lane,base,global placement,48585,-24.2,-24.2,-0.4,,,7278.3,lane_gp_3.rst
lane_gp_4b,sjt_lane,final,global placement,50531,-49.6,-66.4,-0.4,,,7561.3,lane_gp_3.rst
lane_gp_5,sjt_lane,base,scan stitch (FLW-0948: 128 unconstrained endpoints),48585,,,,,,,lane_gp_3.rst
lane_cts_2,sjt_lane,base,clock tree with repair,48585,3.6,0.0,-45.4,,,,lane_cts_2.rst
lane_gp_6,sjt_lane,base,global placement,43435,20.6,0.0,-0.2,,,6523.9,lane_gp_6.rst
lane_gp_6,sjt_lane,final,global placement,45381,7.2,0.0,-3.7,,,6807.0,lane_gp_6.rst
tile_gp_3,sjt_tile,base,global placement,34924,-36.5,-1919.0,-14.1,,,6380.0,tile_gp_3.rst
tile_gp_3,sjt_tile,final,global placement,34902,-28.0,-1976.3,-14.9,,,6374.3,tile_gp_3.rst
tile_route_1a,sjt_tile,base,clock tree (placed lane views: lane clock pins at 795 ps; stopped),34924,,,,,,,tile_route_1.rst
tile_route_1b,sjt_tile,base,clock tree (view latency outside the arcs: RSZ-0060 after 8270 hold buffers),34924,,,,,,,tile_route_1.rst
tile_route_1c,sjt_tile,base,clock tree with repair (hold repair stalled at -18.2 ps; stopped),34924,-47.9,-906.3,-18.2,,,,tile_route_1.rst
tile_route_1,sjt_tile,base,global route (hold not repaired),37801,-80.3,-30926.5,-47.4,0,,,tile_route_1.rst
lane_route_1,sjt_lane,base,clock tree (three SRAM clock pins hung on gated leaves; stopped),43435,,,,,,,lane_route_1.rst
lane_route_2,sjt_lane,base,global route (DRT-0073 pin access on turned banks 0 and 2),43435,,,,,,,lane_route_1.rst
lane_route_3,sjt_lane,base,global route (DRT-0073 on all four turned banks after moving them onto M3 tracks),43435,,,,,,,lane_route_1.rst
lane_route_4,sjt_lane,base,global route (DRT-0073 on turned banks 0 and 2 on M5 tracks),43435,,,,,,,lane_route_1.rst
lane_route_5,sjt_lane,base,GDS (router DRC 0; ECO route stopped),43435,-1.5,-1.5,-35.1,0,0,10713,lane_route_1.rst
tile_route_2a,sjt_tile,base,global route with repair (stopped after 40 min of hold repair),,-138.5,,-14.1,0,,,tile_route_2.rst
tile_route_2,sjt_tile,base,detailed route (lane views from the lane's tree; stopped in the first iteration at 8256 violations),,,,,0,,,tile_route_2.rst
lane_signoff_1,sjt_lane,base,full sign-off (SIGNOFF FAIL: structure ir slack clocks electrical),43435,-1.5,-1.5,-42.7,0,0,10713,lane_route_1.rst
lane_route_6,sjt_lane,base,GDS (router DRC 0; ECO by threshold voltage),43435,3.3,0,0.0,0,0,10411,lane_route_6.rst
lane_signoff_2,sjt_lane,base,full sign-off (SIGNOFF PASS: 27 passed),43429,3.1,0,4.5,0,0,10320,lane_route_6.rst
tile_route_3,sjt_tile,base,GDS (9 router markers left where pins stand on power straps; ECO by threshold voltage),39276,-84.6,,-9.1,0,9,6907,tile_route_3.rst
tile_signoff_1,sjt_tile,base,full sign-off (SIGNOFF FAIL: 21 passed; scan_en timed at 1.1 GHz in func),39276,-110.6,-37760,-11.7,0,4,6907,tile_route_3.rst
tile_signoff_2,sjt_tile,base,full sign-off (SIGNOFF OPEN: 23 passed; misses in signoff/pending),39276,-78.7,-306.6,-11.7,0,4,6907,tile_route_3.rst
tile_route_4,sjt_tile,base,GDS (router 0 violations after 19 iterations; ECO by threshold voltage),39190,-19.2,,-16.9,0,0,6899,tile_route_4.rst
tile_signoff_3,sjt_tile,base,full sign-off (SIGNOFF FAIL: 21 passed; slew after the ECO; misses in signoff/pending),39190,-16.6,-22.7,-21.9,0,4,6899,tile_route_4.rst
lane_route_7,sjt_lane,base,GDS (SRAM grids clear of signal pins; ECO by threshold voltage),44262,13.6,0,2.9,0,0,,lane_route_7.rst
lane_signoff_3,sjt_lane,base,sign-off stopped after clocks failed (port skew 45.49 ps on one register via scan_en in func),44262,,,,0,,,lane_route_7.rst
tile_ir_1,sjt_tile,base,sign-off drop check on tile_route_4 with the grid rebuilt (1.40% VDD; 1.67% VSS),,,,,,,,tile_route_5.rst
tile_synth_final_1,sjt_tile,final,synthesis only (35291 cells),35291,,,,,,,tile_route_5.rst
tile_route_5,sjt_tile,base,GDS (router 0 violations after 26 iterations; first ECO round with 608 hold buffers; its second round stopped when the machine was shut down),,2.0,,4.5,0,0,,tile_route_5.rst
lane_signoff_4,sjt_lane,base,full sign-off (SIGNOFF PASS: 28 passed),44262,7.4,0,3.2,0,0,6951,lane_route_7.rst
scan_en_lane_1,sjt_lane,base,sign-off timing with scan_en free in shift (8176 endpoints; hold 16.5 ps FF),,,,3.2,,,,tile_route_4.rst
scan_en_tile_1,sjt_tile,base,sign-off timing with scan_en free in shift (10511 endpoints; hold 3.9 ps FF),,,,-21.9,,,,tile_route_4.rst
tile_signoff_4,sjt_tile,base,full sign-off of the first ECO round (SIGNOFF FAIL: 22 passed; one M3 corner spacing marker; clock slew at TT; the older lane abstract),,2.0,,8.7,0,1,,tile_route_5.rst
lane_final_1,sjt_lane,final,global route (start 50.75%; 44166 cells placed; detailed route stopped by the memory limit and then by the machine's shutdown),44166,,,,0,,,lane_final_2.rst
lane_pad_1,sjt_lane,base,placement only (a site of padding each side; legal; setup -8.8 ps at global placement),41884,-8.8,-13.8,-1.2,,,,lane_route_8.rst
lane_route_8,sjt_lane,base,GDS (rebuilt from synthesis; repeats lane_route_7; ECO round with hold buffers failed twice and ran with swaps only),,13.6,0,2.9,0,0,,lane_route_8.rst
tile_route_6,sjt_tile,base,detailed route on the lane's tree-stage views (0 violations after 13 iterations); ECO round stopped once for memory and once after DRT-1231 on a scan flop's SE pin,,,,,0,0,,tile_route_6.rst
lane_final_2,sjt_lane,final,GDS (0 router violations after 8 iterations; ECO round needed no repair; DEF comparison with lane_route_8 passes),45375,8.7,0,6.6,0,0,,lane_final_2.rst
lane_signoff_5,sjt_lane,base,full sign-off of lane_route_8 (SIGNOFF PASS: 28 passed; figures equal to lane_signoff_4),,7.4,0,3.2,0,0,6951,lane_route_8.rst
lane_final_signoff_1,sjt_lane,final,full sign-off of lane_final_2 (SIGNOFF FAIL: 28 passed; VDD drop 0.540% against 0.5%),,8.7,0,5.9,0,0,7306,lane_final_2.rst
lane_route_9,sjt_lane,base,GDS (banks' grid at 1 um north and south; 0 router violations after 6 iterations; ECO round swapped one hold driver),,11.2,0,0.3,0,0,,lane_route_9.rst
lane_signoff_6,sjt_lane,base,full sign-off of lane_route_9 (SIGNOFF PASS: 28 passed),,8.2,0,6.4,0,0,6951,lane_route_9.rst
tile_route_8,sjt_tile,base,GDS (tree on the lane's tree-stage views; 0 router violations after 6 iterations; ECO round with 603 hold buffers in one attempt; 4 setup swaps after sign-off's timing),38808,-10.2,,-4.3,0,0,,tile_route_8.rst
tile_signoff_7,sjt_tile,base,sign-off stopped after its timing group (one setup miss on a merge skid's ready),,-10.2,,6.3,,,,tile_route_8.rst
tile_signoff_8,sjt_tile,base,full sign-off after the setup swaps (SIGNOFF FAIL: 27 passed; one clock pin's slew at TT; 17 markers and 2 shorts against the routed lane's abstract),38808,1.8,0,6.3,0,17,6802,tile_route_8.rst
targets_tile_8,sjt_tile,base,make targets on tile_route_8 with lane_route_9 (flat hold -7.2 ps slow and -0.1 ps fast; every other target passes),,3.6,0,-7.2,,,,tile_route_8.rst
lane_final_4,sjt_lane,final,ECO round (new grid; 0 router violations after 8 iterations; ECO round with 79 hold buffers and 156 rerouted nets at 0 violations; GDS and sign-off not recorded),,7.8,0,7.2,0,0,,lane_final_2.rst
lane_route_10,sjt_lane,base,GDS (repeat of lane_route_9 on a replaced machine; figures equal; layout lost at shutdown),,11.2,0,0.3,0,0,,lane_route_9.rst
lane_signoff_7,sjt_lane,base,full sign-off of lane_route_10 (SIGNOFF PASS: 28 passed; figures equal to lane_signoff_6),43429,8.2,0,6.4,0,0,,lane_route_9.rst
lane_final_5,sjt_lane,final,ECO round (repeat of lane_final_4 up to the route of its 156 nets; stopped by the machine's shutdown),,7.8,0,7.3,0,0,,lane_final_2.rst
tile_route_9,sjt_tile,base,clock tree (built on the routed lane of lane_route_10; stopped by the machine's shutdown),,,,,,,,
tile_gp_final_1,sjt_tile,final,global placement on the placed lanes (signoff --early: SIGNOFF PARTIAL; lock placement exceptions sdc constrained pass),,,,,,,,
release_1_lane,sjt_lane,base,GDS and release sign-off (SIGNOFF PASS: 29 passed),43429,8.2,0,6.4,0,0,6951,release_1.rst
release_1_lane_final,sjt_lane,final,GDS and release sign-off (SIGNOFF PASS: 30 passed; first run failed record for two unrecorded flush figures),45375,7.8,0,3.0,0,0,7316,release_1.rst
release_1_tile,sjt_tile,base,GDS; release sign-off SIGNOFF PASS (30 passed) after 4 setup swaps; flat hold -7.6 ps (slow),35348,0.7,0,9.6,0,0,6778,release_1.rst
release_1_tile_final,sjt_tile,final,GDS after the tree fix (DR-24); release sign-off SIGNOFF FAIL (setup -18.0 ps on 20 endpoints; record not yet written),35287,-18.0,-185.1,3.5,0,0,6812,release_1.rst
tile_eco_1,sjt_tile,base,ECO round again on release_1's routed tile (lanes' arcs derated for hold; setup repair); sign-off SIGNOFF PASS (29 passed) with --record; flat hold +11.1 ps (slow),35348,4.1,0,9.6,0,0,6788,tile_eco_1.rst
tile_eco_1_final,sjt_tile,final,ECO round again on release_1's routed tile (setup repair to 15 ps; late swaps); slack and routing groups with --record; flat timing passes,35287,4.5,0,3.5,0,0,6816,tile_eco_1.rst
release_2_lane,sjt_lane,base,GDS and release sign-off (SIGNOFF PASS: 29 passed; DEF identical to release_1),43429,8.2,0,6.4,0,0,6951,release_2.rst
release_2_lane_final,sjt_lane,final,GDS and release sign-off (SIGNOFF PASS: 30 passed; DEF identical to release_1),45375,7.8,0,3.0,0,0,7316,release_2.rst
release_2_tile,sjt_tile,base,GDS and release sign-off (SIGNOFF PASS: 30 passed; no swap round); every project script passes,35348,5.0,0,7.0,0,0,6767,release_2.rst
release_2_tile_final,sjt_tile,final,GDS; release sign-off failed record alone (recorded power without the lanes); after the record fix SIGNOFF PASS on the same GDS; every project script passes,35287,4.5,0,3.5,0,0,6816,release_2.rst
release_3_lane,sjt_lane,base,GDS and release sign-off on the 32-bit egress's commit (SIGNOFF PASS: 29 passed; figures of release_2),43429,8.2,0,6.4,0,0,6951,release_3.rst
release_3_lane_final,sjt_lane,final,GDS and release sign-off started by hand with the graph's command (SIGNOFF PASS: 30 passed; figures of release_2),45375,7.8,0,3.0,0,0,7316,release_3.rst
release_3_tile,sjt_tile,base,tree step stopped (FLW-1116: tree buffer below the die); after the tree fix: tree and global route (no overflow); detailed route ended by the session's stop,35706,,,,0,,,release_3.rst
release_3_tile_final,sjt_tile,final,tree and global route on the tree fix (no overflow); detailed route ended by the session's stop,35645,,,,0,,,release_3.rst
release_4_lane,sjt_lane,base,GDS and release sign-off on commit 761ed0c (SIGNOFF PASS: 29 passed; figures of release_2),43429,8.2,0,6.4,0,0,6951,release_4.rst
release_4_lane_final,sjt_lane,final,GDS and release sign-off (SIGNOFF PASS: 30 passed; figures of release_2),45375,7.8,0,3.0,0,0,7316,release_4.rst
release_4_tile,sjt_tile,base,GDS; release sign-off failed record alone (excepted endpoints); after the record update SIGNOFF PASS on the same GDS; every project script passes,35700,5.6,0,9.3,0,0,6832,release_4.rst
release_4_tile_final,sjt_tile,final,GDS; release sign-off failed record alone (wire length); after the record updates SIGNOFF PASS on the same GDS; every project script passes,35639,5.3,0,5.6,0,0,6819,release_4.rst
