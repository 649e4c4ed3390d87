run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cell_area_um2,record
place_fences,global placement failed (GPL-0304),,,,,,3478270,,place_first.rst
place_selector_fence,global placement failed (GPL-0305),,,,,,3478270,,place_first.rst
place_no_fence,global placement,0.487,0.000,,,,3478270,970118,place_first.rst
place_detail,detailed placement,0.533,0.000,,,,3478270,924091,place_detail.rst
cts_split_parent,clock tree failed (FLW-0912),,,,,,3478270,,clock_tree.rst
cts_tree_fanout,clock tree failed (FLW-0914),,,,,,3478270,,clock_tree.rst
cts,clock tree and repair,-0.206,-7.779,0.007,,,3478270,1029683,clock_tree.rst
grt_metal2_065,global route stopped (overflow 677 at iteration 25),,,,677,,3478270,,global_route.rst
grt,global route and repair,-0.540,-5.340,-0.060,0,,3478270,1041667,global_route.rst
route_first,detailed route stopped (iteration 13 of 64),,,,0,9,3478270,,route_first.rst
route_final,routed and signed off (first full run),-1.519,-7.408,-0.033,0,13,3478270,1040000,route_final.rst
eco_routed,ECO detailed route (antenna round running),,,,,0,3478270,,eco_routed.rst
route_second,routed with one repair round and signed off,-0.835,-2.177,-0.033,0,0,3478270,1045630,route_second.rst
route_third,repair round with signal splits and hold margin 0.12 ns,-1.099,-9.97,-0.033,0,0,3478270,1057300,route_third.rst
route_fourth,repair round with delay cells at macro pins and signed off,-0.262,-1.434,0.006,0,0,3478270,1047000,route_fourth.rst
rc_fit,wire RC fitted to the fourth pass's extraction,,,,,,3478270,,rc_correlation.rst
try_rc,global route with fitted RC before the stage markers,0.107,0,0.030,0,,3478270,,global_route_rc.rst
route_fifth,clean rebuild with stage markers and fitted RC and signed off,0.013,0,-0.074,0,0,3478270,1072325,route_fifth.rst
route_sixth,repair round second pass on the fifth pass and signed off (PASS),0.013,0,0.026,0,0,3478270,1072412,route_sixth.rst
eco_sixth,close-pair ECO on the signed-off base (routing does not converge),0.013,0,0.028,,188,3478270,1075130,eco_sixth.rst
eco_guides,close-pair ECO on the signed-off base with new guides for the touched nets (PASS),0.018,0,0.027,,0,3478270,1075110,eco_guides.rst
release_1_0,make release from a clean checkout; both revisions SIGNOFF PASS with --release,0.013,0,0.026,0,0,3478270,1072412,release_1_0.rst
release_1_0_eco,the ECO revision of the same run (SIGNOFF PASS with --release),0.018,0,0.027,,0,3478270,1075110,release_1_0.rst
release_1_0_1_stopped,make release of 99ba035 from an empty folder; stopped by hand in the base's detailed routing after 2 h 44 min,,,,,,3478270,,release_1_0_1.rst
release_1_0_1_dev_base,development build of the base at 420898a: views and check-views PASS with the release 1.0.1 code; --release SIGNOFF PASS,0.013,0,0.026,0,0,3478270,1072412,release_1_0_1.rst
release_1_0_1_dev_eco,ECO revision on the development base: views and check-views PASS with the release 1.0.1 code (sign-off not run),,,,,,3478270,,release_1_0_1.rst
release_1_0_1,make release of ae7df2d from an empty folder (7 h 13 min); base SIGNOFF PASS with --release; views and check-views PASS; MD5 sums as release 1.0,0.013,0,0.026,0,0,3478270,1072412,release_1_0_1.rst
release_1_0_1_eco,the ECO revision of the same run: SIGNOFF PASS with --release; views and check-views PASS,0.018,0,0.027,,0,3478270,1075110,release_1_0_1.rst
route_seventh_1,layout of the repaired RTL (b55cace) with the stock repair round; final report stopped on PSM-0069 (hold buffer off its row's orientation); sign-off slack check only,-0.245,,,0,0,3478270,,route_seventh.rst
route_seventh_2,repair round with one setup split pass (one path per register; bar 0.40 ns); SIGNOFF FAIL on setup alone (28 checks pass),-0.112,-0.219,0.032,0,0,3478270,1073900,route_seventh.rst
eco_seventh_2,close-pair ECO on route_seventh_2; setup as the base and hold miss on one new scan input (-0.057 ns at fast),-0.112,,-0.057,,,3478270,,route_seventh.rst
route_seventh_3,two setup split passes (20 paths per register; bar 0.35 ns); SIGNOFF FAIL on setup alone,-0.243,-0.612,,0,0,3478270,,route_seventh.rst
route_seventh,one setup split pass and a clock pin buffer (lane 1 sum_zx[13]); SIGNOFF PASS (29 checks); own checks views and check-views PASS,0.015,0,0.032,0,0,3478270,1073907,route_seventh.rst
eco_seventh,close-pair ECO on route_seventh (280 cells added; 0 moved); SIGNOFF PASS (30 checks); own checks PASS; check-views FAIL at typ (reference pins 14.1 ps apart),0.005,0,0.033,,0,3478270,1076709,route_seventh.rst
route_eighth,SRAM pin and port diodes; strict antenna check 0 items on both revisions; SIGNOFF FAIL on one clock pin (151.76 ps at typ),0.142,0,0.041,0,0,3478270,1084100,route_eighth.rst
route_ninth,clock sinks judged at typ in the repair round; SIGNOFF PASS (29 checks); own checks views and check-views PASS,0.142,0,0.041,0,0,3478270,1084142,route_ninth.rst
eco_ninth_1,close-pair ECO on route_ninth with the scan delay cell beside the new flop; SIGNOFF FAIL on setup (lane 1 crossing_at[2] output loaded by the scan wire),-0.048,-0.135,0.041,,0,3478270,1087045,route_ninth.rst
eco_ninth,close-pair ECO on route_ninth (295 cells added; 0 moved); SIGNOFF PASS (30 checks); own checks views and check-views PASS,0.138,0,0.040,,0,3478270,1087034,route_ninth.rst
