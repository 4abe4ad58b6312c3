run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth_01,2026-12-20,8041d00-dirty,synth,,,,,,519117,32879
synth_01_acs32,2026-12-20,8041d00-dirty,synth,,,,,,506886,30287
place_01,2026-12-20,29d467b,placed,0.193,0.000,,0,,642249,37077
route_01,2026-12-20,be696c0 RTL,signoff,-0.083,-0.083,-0.385,0,0,,30213
route_02,2026-12-20,cc1052c,signoff,0.182,0.000,-0.009,0,,,30213
route_03,2026-12-21,504d4ab+8d80b49,signoff,-0.061,-0.121,0.031,0,0,781941,29926
route_04,2026-12-21,99dfb3d,signoff,0.373,0.000,0.029,0,0,784316,29926
clock_01,2026-12-21,route_04 database,post-route trial,0.347,0.000,0.020,0,,,29926
eco1_01,2026-12-21,0b69ece on route_04,signoff without drc,0.289,0.000,0.029,0,,784910,30147
eco2_01,2026-12-21,0b69ece on route_04,signoff without drc,0.373,0.000,0.029,0,,784545,30387
route_05,2026-12-21,1346fae,signoff stopped in drc (flow figures),0.278,0.000,0.019,0,,,29926
route_06,2026-12-21,a3f88ee,signoff (restart at post-route from route_05),0.363,0.000,0.033,0,0,779555,29926
eco1_02,2026-12-21,a3f88ee on route_06,signoff,0.151,0.000,0.033,,0,780163,30147
eco2_02,2026-12-21,a3f88ee on route_06,signoff,0.350,0.000,0.033,,0,779784,30387
route_07,2026-12-21,a570b94,signoff (closing run from an empty build folder),0.363,0.000,0.033,0,0,779555,29926
eco1_03,2026-12-21,a570b94 on route_07,signoff,0.151,0.000,0.033,,0,780163,30147
eco2_03,2026-12-21,a570b94 on route_07,signoff,0.350,0.000,0.033,,0,779784,30387
release_1_0,2026-12-21,a570b94 on route_07,signoff --release (odec),0.363,0.000,0.033,0,0,779555,29926
release_1_0_eco1,2026-12-21,a570b94 on route_07,signoff --release (odec_eco1),0.151,0.000,0.033,,0,780163,30147
release_1_0_eco2,2026-12-21,a570b94 on route_07,signoff --release (odec_eco2),0.350,0.000,0.033,,0,779784,30387
slack_01_fix,2026-12-22,756c638-dirty on route_07,post-route stage on 9_route.odb (judged one mode and corner a session),0.363,,0.033,,0,,
slack_01_eco2,2026-12-22,756c638-dirty on route_07,ECO 2 stage on final.odb (judged one mode and corner a session),0.350,,0.033,,0,,
eco2_04,2026-12-22,756c638-dirty on route_07,eco stage; equiv fails,0.396,,,,,,30260
eco2_05,2026-12-22,756c638-dirty on route_07,eco stage; equiv and frozen pass,0.389,,,,,,30260
power_01,2026-12-22,756c638-dirty on route_07's 6_placed.odb,clock-tree power study (estimates; xr committed as caee2ca),,,,,,,
route_08,2026-12-22,0f1ed77,signoff (odec); FAIL electrical (one load 309 of 300 fF),0.493,0.000,0.035,0,0,745180,29926
route_08_eco1,2026-12-22,0f1ed77 on route_08,signoff (odec_eco1); PASS,0.306,0.000,0.037,,0,745800,30147
route_08_eco2,2026-12-22,0f1ed77 on route_08,signoff (odec_eco2); PASS,0.487,0.000,0.039,,0,745388,30260
fix_01,2026-12-22,e0b4d9a-dirty on route_08's 9_route.odb,post-route stage counting slew load and fanout misses; 0 left after round 3; signoff --only timing PASS,0.493,,0.035,,0,,
clock_02,2026-12-22,3ffcb7e-dirty on route_08's 6_placed.odb,tree and global-route stages; taps over the fanout limit halved again (xw committed as 4cb0cd2); estimates,,,,0,,,
route_09a,2026-12-22,4cb0cd2,stopped in the final stage: post-route hold 0.018 ns under the 20 ps target (hold floor added as db886be),0.477,,0.018,0,0,,
route_09,2026-12-22,db886be,signoff (odec); PASS,0.483,0.000,0.050,0,0,746390,29926
route_09_eco1,2026-12-22,db886be on route_09,signoff (odec_eco1); PASS; setup under the 0.2 ns target (setup floor added as 5b747f9),0.092,0.000,0.050,,0,746965,30147
route_09_eco2,2026-12-22,db886be on route_09,signoff (odec_eco2); PASS,0.339,0.000,0.050,,0,746591,30260
route_10,2026-12-22,5b747f9,FAIL: the base's slow timing report lost its SPEF to the fast one (FLW 94); base left out of sign-off (fixed as 72d85a1),0.483,,0.050,0,0,,29926
route_10_eco1,2026-12-22,5b747f9 on route_10,signoff (odec_eco1); PASS; setup floor 0.2 ns: 0.453 ns from 0.092 ns,0.453,0.000,0.050,,0,,30147
route_10_eco2,2026-12-22,5b747f9 on route_10,signoff (odec_eco2); PASS,0.340,0.000,0.050,,0,,30260
route_11,2026-12-22,72d85a1,signoff (odec); PASS; release PASS,0.483,0.000,0.050,0,0,746390,29926
route_11_eco1,2026-12-22,72d85a1 on route_11,signoff (odec_eco1); PASS; release PASS,0.453,0.000,0.050,,0,746974,30147
route_11_eco2,2026-12-22,72d85a1 on route_11,signoff (odec_eco2); PASS; release PASS,0.339,0.000,0.050,,0,746591,30260
route_12a,2026-12-23,489d3a6,stopped in the post-route stage (FLW 71): a fanout miss of seven loads and three antenna diodes grew a chain of sg13g2_buf_1 round by round (fixed as 7b5a777 and aab8228),-0.124,,0.038,0,0,,
route_12,2026-12-23,aab8228 (stages to detailed route from route_12a at 489d3a6),signoff (odec); PASS; footprint check FAIL (outline three sites wider),0.337,0.000,0.041,0,0,747148,30170
route_12_eco1,2026-12-23,aab8228 on route_12,signoff (odec_eco1); PASS,0.347,0.000,0.043,,0,747830,30111
route_12_eco2,2026-12-23,aab8228 on route_12,signoff (odec_eco2); PASS,0.337,0.000,0.040,,0,747355,30054
route_13,2026-12-23,29b3078,signoff (odec); PASS; every own check PASS including footprint,0.431,0.000,0.031,0,0,756699,30170
route_13_eco1,2026-12-23,29b3078 on route_13,signoff (odec_eco1); PASS,0.447,0.000,0.031,,0,757343,30111
route_13_eco2,2026-12-23,29b3078 on route_13,signoff (odec_eco2); PASS,0.432,0.000,0.031,,0,756884,30054
