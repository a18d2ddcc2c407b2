run,date,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,placed_instances,record
01,2026-12-24,working tree 21:00,floorplan repair (stopped),-425.5,-333416.4,,,,32020,,2026-12-24_01_floorplan_repair.rst
02,2026-12-24,working tree 21:40,detailed placement,-213.2,-34735.0,-9.6,1.06% tiles (congestion 1.056),,31790,66889,2026-12-24_02_first_placement.rst
03,2026-12-24,working tree 21:40,detailed placement,-253.5,-44250.8,-9.3,1.31% tiles (congestion 1.057),,30771,66805,2026-12-24_03_outline_after_buffer_removal.rst
04,2026-12-24,230ebf9,detailed placement,-21.0,-132.2,-9.7,0.87% tiles (congestion 1.039),,26853,47955,2026-12-24_04_mq_depth_16.rst
05,2026-12-24,230ebf9,clock tree (stopped RSZ-0060),,,-404.5,,,26853,,2026-12-24_05_stock_clock_tree.rst
06,2026-12-24,15cf92a,detailed placement (CI clean clone),30.0,0.0,-10.5,,,26846,47701,2026-12-24_06_ci_clean_clone.rst
07,2026-12-25,245f1bc,clock tree trials (no repair),,,,,,26846,,2026-12-25_07_clock_tree_trials.rst
08,2026-12-25,245f1bc,GDS and whole sign-off run (FAIL),-29.6,-529.9,-5.6,0 (global route),0 router / 133 deck markers,26846,50750,2026-12-25_08_first_full_pass.rst
09,2026-12-25,245f1bc,ECO detailed route (stopped),,,,,538 router (stopped),26846,,2026-12-25_09_eco_stopped.rst
10,2026-12-25,fa914b7,detailed placement (CI clean clone with parts side by side),,,,,,26846,47760,2026-12-25_10_ci_parallel.rst
11,2026-12-25,4cc590f,detailed route (stopped: RECTONLY from the clock trunk rule),11.2 (clock tree),,9.9 (clock tree),0 (global route),384 router (stopped),26846,47893,2026-12-25_11_closure_stopped.rst
12,2026-12-25,b9dc917,"GDS and whole sign-off run (FAIL: slack, clocks, electrical)",-19.2,-51.9,-5.6,0 (global route),0 router / 0 deck markers,26846,51279,2026-12-25_12_trunk_rule_route.rst
13,2026-12-25,c715318,ECO round on run 12 and whole sign-off run (FAIL: clocks TT slew; slack open),-7.2,-7.2,-4.4,,0 router / 0 deck markers,26846,51414,2026-12-25_13_eco_clock_split.rst
14,2026-12-25,b933443,second ECO round on run 13 (stopped: DRT-1231 in the detailed route),,,,,209 router (stopped),26846,,2026-12-25_14_eco2_stopped.rst
15,2026-12-26,28c78ca,second ECO round on run 13 and whole sign-off run (FAIL: 4 open nets; clocks TT slew open),6.8,0.0,10.3,,0 router / 0 deck markers; 4 nets unrouted,26846,,2026-12-26_15_eco2_opens.rst
16,2026-12-26,13bab18,second ECO round on run 13 and whole sign-off run (every check passes; pending rows of run 13 removed),7.0,0.0,10.3,,0 router / 0 deck markers,26846,51608,2026-12-26_16_eco2_signed.rst
17,2026-12-26,dcf689e,placement trials PLACE_DENSITY=0.52 and 0.50 (DR-07; not routed),23.4,0.0,,,,26846,,2026-12-26_17_density_trial.rst
18,2026-12-26,fe66f82,make signoff from a clean checkout (stopped in round eco2 and started again in the same folder): both ECO rounds and the whole sign-off run (SIGNOFF PASS); own checks pass; release run SIGNOFF PASS; hand-off views (model check fails on 4 outputs),8.3,0.0,10.6,,0 router / 0 deck markers,26846,51602,2026-12-26_18_release.rst
19,2026-12-26,fe66f82 + 1b4621a,placement and global route trials: port buffers at their pins; ENABLE_DPO=0 (DR-07; not routed),17.6,0.0,-10.6,0 (global route),,26846,,2026-12-26_19_placement_trials.rst
20,2026-12-26,3c6b2d9,make signoff from a clean checkout (port buffers at pins; no DPO): both ECO rounds; SIGNOFF FAIL on slack (setup at SS and hold at FF; nets that the ECO repair reconnected were timed without wires); own checks pass; hand-off model check passes,-35.2,-274.8,-2.3,0 (global route),0 router / 0 deck markers,26846,51251,2026-12-26_20_clean_build.rst
21,2026-12-26,8081cbe,round eco2 again on run 20's round eco database with the setup repair by resizing only (not a clean build): setup met; SIGNOFF FAIL on hold at FF (1 endpoint behind a split clock leaf),8.1,0.0,-1.8,,0 router / 0 deck markers,26846,,2026-12-26_21_eco2_resize_only.rst
22,2026-12-26,843233a,round eco3 (slew/setup/hold repair on the routed clock tree of run 21's round eco2; not a clean build): SIGNOFF PASS; own checks pass,14.0,0.0,9.9,,0 router / 0 deck markers,26846,,2026-12-26_22_eco3_repair_round.rst
23,2026-12-26,418ee01,make signoff from a clean checkout (three ECO rounds) resumed once in its folder: SIGNOFF FAIL on one hold endpoint at FF (-0.2 ps; a slew buffer's reconnected net kept its old SPEF wire in the repair session); every other check and own check pass,16.8,0.0,-0.2,0 (global route),0 router / 0 deck markers,26846,47907,2026-12-26_23_clean_build.rst
24,2026-12-27,3ab54fa,round eco3 with estimated wires on reconnected nets on run 23's round eco2 database (clean build of 418ee01 through eco2; not a clean build of 3ab54fa): SIGNOFF PASS; own checks pass,17.4,0.0,9.9,0 (global route),0 router / 0 deck markers,26846,47907,2026-12-27_24_eco3_estimates.rst
25,2026-12-27,3b33bc4 then 0ee7ce9,make signoff from a clean checkout of the released flow (resumed twice in its folder): SIGNOFF PASS; own checks pass; final netlist and DEF byte-identical to run 24,17.4,0.0,9.9,0 (global route),0 router / 0 deck markers,26846,47907,2026-12-27_25_clean_build.rst
26,2026-12-27,0ec1042 with a change to flow/eco.tcl,round eco3 repair session only on run 24's inputs with the SPEF read before and after the SDC (not routed): 295 hold buffers against 278; port-path hold at FF 2.43 ps lower than in the old order,16.3,,12.0,,,26846,,2026-12-27_26_eco_constraint_order.rst
27,2026-12-28,6f1f09b,make signoff from a clean checkout of the lookup-path RTL; stopped by hand in the first detailed-route iteration: the answered-entry count and req_ready missed setup at the clock tree and global route (miss_ready and req_valid reached them); fixed in a4ca201,-12.5,,10.1,0 (global route),,26846,,2026-12-28_27_rtl_answer_count_timing.rst
28,2026-12-28,a4ca201 then 80afdc3,make signoff from a clean checkout of the lookup-path RTL through round eco3 (sign-off failed clocks by 0.098 ps on one pin and record); round eco4 and sign-off from 80afdc3 in the same folder: record failed on figures moved by the RTL; record run written; release run SIGNOFF PASS; own checks pass; hand-off views and checks pass: release 1.2,11.6,0.0,10.2,0 (global route),0 router / 0 deck markers,26846,49844,2026-12-28_28_clean_build.rst
29,2026-12-28,d24dff0 (bench and documents of 1339bf0 at sign-off),make signoff from a clean checkout of the deferred-poison RTL through round eco4 (eco4 made no edit); sign-off failed only record on figures moved by the RTL; record run written; release run SIGNOFF PASS; own checks pass; release 1.3,4.7,0.0,10.1,0 (global route),0 router / 0 deck markers,26846,48850,2026-12-28_29_clean_build.rst
