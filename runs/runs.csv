stage,WNS,TNS,hold,overflow,DRC count,area,commit/run id
rast_partition synth depth 8,,,,,,1349517,part-synth 1_synth 03f30a75
rast_partition floorplan depth 8,,,,,,1379179,part-floorplan 2_4_floorplan_pdn 923a156e
rast_partition place depth 8,0.33,0.00,-0.49,,,1404172,part-place 3_5_place_dp 7be4acd1
rast_partition cts depth 8,0.25,0.00,0.10,,,1435866,part-cts 4_1_cts 9986cec1
rast_partition final depth 8,0.62,0.00,-0.032,0,0,1445112,part-final 6_final signoff-part-layout
rast_partition synth depth 7,,,,,,1326196,part-synth 1_synth e821285c
rast_partition floorplan depth 7,,,,,,1355367,part-floorplan 2_4_floorplan_pdn 55dd1c14
rast_partition place depth 7,0.80,0.00,-0.49,,,1379868,part-place 3_5_place_dp 555d7599
rast_partition cts depth 7,0.25,0.00,0.18,,,1442920,part-cts 4_1_cts 87d3f18d
rast_top floorplan depth 7,,,,,,10956269,top-floorplan 2_4_floorplan_pdn b58c77d2
rast_top place depth 7,1.16,0.00,-0.46,,,10974667,top-place 3_5_place_dp fc7d7b94
rast_partition synth depth 7 rtl 09:33,,,,,,1326952,part-synth 1_synth 88693d06
rast_partition place depth 7 rtl 09:33,0.71,0.00,-0.48,,,1377943,part-place 3_5_place_dp d3eed2ea
rast_partition cts depth 7 rtl 09:33,0.12,0.00,0.20,,,1442189,part-cts 4_1_cts 4219be1a
rast_partition final depth 7 rtl 09:33,0.083,0.00,0.056,0,0,1443398,part-final 5_2_route efebe7c6 signoff-part-layout
rast_partition final depth 7 pins on two edges,0.360,0.00,0.074,0,0,,part-final 5_2_route 20f162d4 signoff rast_partition
rast_top final depth 7,0.076,0.00,0.032,106,185,,top-final 5_2_route 1bb8b2fd signoff rast_top
rast_partition final depth 7 make signoff,0.131,0.00,0.101,0,0,,make signoff 401b091 6_final e8b03e955bdb signoff rast_partition
rast_partition eco,0.149,0.00,0.102,0,0,,make signoff 401b091 part-eco signoff rast_partition-eco
rast_top global route gp_detach,,,,1559,,,make signoff 52191c3 5_1_grt
rast_top global route gp_detach four threads,,,,1559,,,build/topB0 from the make signoff placement
rast_top global route channel gate in place,,,,1709,,,build/topE first run
rast_top global route clocks split by arm,,,,2171,,,build/topE second run
rast_top global route Metal1 in channels,,,,1363,,,build/topM1
rast_top global route Metal1 and clocks by arm,,,,2052,,,build/topM1A
rast_top global route channel taps at 150 um,,,,1318,,,build/topTap150
rast_top global route taps 150 um and 20 iterations,,,,3438,,,build/topC20
rast_top place west arm closed,,,,,,,build/topP1 global placement did not converge; stopped
rast_top detailed route 64 iterations,,,,1559,457,,make signoff 52191c3 5_2_route stopped at iteration 53
rast_top global route gcell origin on the channel edge,,,,1559,,,build/g1 no change
rast_top global route channel via stacks thinned,,,,2036,,,build/gC0
rast_top global route Metal1 in the channels,,,,1401,,,build/gM0
rast_top global route arms clock reset scan readout clamp,,,,2850,,,build/armA
rast_top global route arms readout bit placement vertical bars,,,,4828,,,build/F5
rast_top place step coefficient 1.05 with Metal1,,,,,,,build/X1 global placement reverted at 3.2e9 um; legalization failed
rast_top global route Metal1 stacks reset synchronizer coefficient 1.02,,,,977,,,build/X2
rast_top global route X2 with clock arms,,,,814,,,build/X5
rast_top global route X2 with clock and high-fanout arms,,,,346,,,build/X4
rast_top global route X4 with readout placement,,,,1720,,,build/X6 after 20 iterations; stopped
rast_top global route X4 with mouth waypoints (flow of 41b9334),-1.742,,,106,,,build/X7 eight threads; repair stuck
rast_top global route X7 with reset nets off placement whole,0.05,0.0,,1043,,,build/X9 eight threads
rast_top global route repair without test controls' setup and across footprints,0.101,0.0,0.103,106,,,build/X12 on the clock-tree database of X7
rast_top dev1 clock spines gate feeds wire length 500 Metal1 capacitance (cf0440c less port moves),,,,119,17,,/var/cache/rast-dev1 eight threads; repair WNS +0.454 with 0.4 margin; detailed route 17 after 64 iterations then 31-51; stopped
rast_top dev2 as dev1 with 10 port registers moved (cf0440c),0.325,0.0,0.094,73,0,,/var/cache/rast-dev2 six threads; signoff --only: port skew 0.907 ns; clock slew 201 ps; 3 registers unclocked
rast_top dev3 port registers through logic west ones moved east leaf moves,,,,179,2,,/var/cache/rast-dev3 six threads; detailed route 2 after 64 iterations; stopped
rast_top dev4 only east port registers moved west ones delayed (dfe3e82),0.476,,-0.448,76,0,,/var/cache/rast-dev4 six threads; signoff --only: port skew 0.311 ns (pass); crossing gate output 344 fF; cell and net of one name
rast_top ECO full route round 1 (cf0440c),-0.002,,0.052,,3,,/var/cache/rast-rel4 eco top; frozen -1.091 ns on the updated kit; detailed route 3 after 64 iterations; stopped
rast_top make signoff fab182f,0.668,0.0,0.044,93,0,,make signoff clean clone /var/cache/rast-rel5; signoff: slack pass; port skew 0.686 ns; clock slew 183.8 ps; antenna vid_y[6]; A_DOUT[17] 69.27 fF; flat +0.300/+0.049; idle 12.45%
rast_top ECO of fab182f signoff (rel5),,,,,,,signoff run rast_top-eco (stopped before mutants): electrical B_DIN[22] slew 0.854 ns; antenna net4696 212; clocks port skew 0.712 ns and slew 218 ps; the rest pass
rast_top dev5 east arm without delay cell; port clocks to the clock's mean; leaf buffers moved; far inputs buf_8; FIFO outputs buffered (7e34660),0.397,,0.052,102,0,,/var/cache/rast-dev5 eight threads; signoff --only: port skew 0.442 ns; clock slew 139.95 ps; antenna 0; capacitance pass; slew B_MEN/B_WEN 1.098 ns
rast_top make signoff ce37d83 (rel6),0.46,,,102,0,,make signoff clean clone /var/cache/rast-rel6 stopped after the top's partial sign-off: slew 2.532 ns on a nor3_1's far wire buffer; antenna 0; capacitance pass
rast_top dev6 leaf step on cluster leaves and far registers split (9818aaf),0.407,,-0.016,105,0,,/var/cache/rast-dev6 four threads; signoff --only: port skew 0.396 ns; clock slew 104.28 ps; hold -0.016 ns on 4 clk_vid endpoints; the weak driver's slew 2.534 ns
rast_partition make signoff 54153d1 (rel7),0.131,,0.101,0,0,,make signoff clean clone /var/cache/rast-rel7: SIGNOFF PASS both builds; signoff run --release PASS both builds
rast_top make signoff 54153d1 (rel7) detailed route,,,,105,42,,make signoff clean clone /var/cache/rast-rel7: 201 weak-driver buffers and 174 hold buffers; detailed route 22 shorts after 64 iterations and 42 after two antenna rounds; stopped by the session's end in route cleanup
rast_top dev7 video and fabric gates buffered; weak-driver rule bound at 1.0 ns estimated slew (d0587ef),0.375,,0.043,97,0,,/var/cache/rast-dev7 eight threads from the placed top of fab182f; signoff --only: every item passed; port skew 0.417 ns; clock slew 90.1 ps; worst slew 2.259 ns; antenna 0
rast_partition make signoff d0587ef (rel8),0.131,,0.101,0,0,,make signoff clean clone /var/cache/rast-rel8: SIGNOFF PASS rast_partition and rast_partition-eco; 6_final.odb sha256 e8b03e955bdb as before
rast_top make signoff d0587ef (rel8),0.375,,0.043,97,0,311567,make signoff clean clone /var/cache/rast-rel8 (fast-forwarded to d64f2c9 before the top's sign-off): SIGNOFF PASS rast_top; make own-checks pass; same databases as dev7
rast_top ECO in the make signoff run of d0587ef (rel8),,,,,11,,make top-eco: round 2 routed every net again after 41 changed and ended with 11 shorts; stopped
rast_top ECO made again at 71f71cd in the rel8 clone,0.125,,0.028,,0,,make top-eco (ECO's own timing on its extraction): 0 banned instances; 14250 of 14252 kept (99.99%); rounds 2 and 3 routed incrementally with 0 violations
rast_partition make signoff 71f71cd (rel9 release 1.0),0.131,,0.101,0,0,,make signoff clean clone /var/cache/rast-rel9 on a new machine: SIGNOFF PASS rast_partition and rast_partition-eco (ECO 0.149/0.102); signoff run --release PASS both; 6_final.odb e8b03e955bdb and ECO 73347ad1b07f as before
rast_top make signoff 71f71cd (rel9 release 1.0),0.375,,0.043,97,0,311567,make signoff clean clone /var/cache/rast-rel9: SIGNOFF PASS rast_top; make own-checks pass; signoff run --release PASS; 6_final.odb e0cd786fb484 as at d0587ef
rast_top-eco make signoff 71f71cd (rel9 release 1.0),0.767,,0.028,,0,318425,make top-eco in the same run then SIGNOFF PASS rast_top-eco; make own-checks-eco pass (idle 12.55%; 0 banned; 99.99% kept); port skew 0.334 ns; clock slew 106.6 ps
rast_partition make signoff 8e98c43,0.131,,0.101,0,0,,make signoff clean clone /var/cache/rast-rel11: SIGNOFF PASS rast_partition and rast_partition-eco (ECO 0.149/0.102); signoff run --release PASS both; 6_final.odb e8b03e955bdb as in release 1.0
rast_top make signoff 8e98c43,0.388,,0.062,131,0,311386,make signoff clean clone /var/cache/rast-rel11: SIGNOFF PASS rast_top with no boundary diodes (79 repair diodes); own checks pass but model-timing (top view vid_c hold +0.081; fixed ad7da68); 6_final.odb 698e7c951887
rast_top-eco make signoff 8e98c43 round 3 rerun,0.659,,0.028,,1,318810,top ECO stopped on RSZ-0074 in round 3; round 3 rerun with 0a46373 then SIGNOFF FAIL rast_top-eco on one TopMetal1 spacing (routing and drc) from round 1's full route; fixed 0b0c9f1 (drt::check_drc after each route)
rast_partition make signoff 13daa20 (rel13 release 1.1),0.131,,0.101,0,0,,make signoff clean clone /var/cache/rast-rel13: SIGNOFF PASS rast_partition and rast_partition-eco (ECO 0.149/0.102); signoff run --release PASS both; 6_final.odb e8b03e955bdb as in release 1.0; ECO 9901214a83d0
rast_top make signoff 13daa20 (rel13 release 1.1),0.388,,0.062,131,0,311386,make signoff clean clone /var/cache/rast-rel13: SIGNOFF PASS rast_top; make own-checks pass (model-timing included); signoff run --release PASS; 6_final.odb 698e7c951887 as at 8e98c43
rast_top-eco make signoff 13daa20 (rel13 release 1.1),0.651,,0.030,,0,318199,make top-eco in the same run (round 1 check_drc 2 violations rerouted; 0 left) then SIGNOFF PASS rast_top-eco; make own-checks-eco pass (idle 12.42%; 0 banned; 99.96% kept); port skew 0.307 ns; clock slew 102 ps; ECO 6_final.odb e048ab4f1de6
rast_partition make signoff 2984427 (dev14 spares),,,,,,,first partition with 20 spare clusters; SIGNOFF FAIL rast_partition on parasitics (77 tie nets named as their tie cells) and grid (640 supply pins of dont_touch spares unconnected); fixed 8dc5341; stopped in the top's placement
rast_partition make signoff 8dc5341 (dev15 spares),0.327,,0.029,,0,370854,SIGNOFF FAIL rast_partition on port skew 0.522 ns (spare flops on the free branch; nine delay buffers trimmed); fixed 994da6f (four)
rast_top make signoff 8dc5341 (dev15 spares),,,,963,877,,on the early partition views: 863 hold buffers after the tree (release 1.1: 447); detailed route stalled near 877 violations; stopped
rast_top global route 994da6f keep-outs on dev15 views,,,,1068,,,32 clusters; 863 hold buffers; stopped at global route
rast_top global route strip spares only on dev15 views,,,,712,,,18 clusters; 859 hold buffers; stopped at global route
rast_partition make signoff 994da6f (dev16 spares),0.122,,0.081,0,0,370967,SIGNOFF PASS rast_partition; port skew 0.354 ns; 20 clusters 360 spare cells
rast_partition-eco make signoff 994da6f (dev16 spares),0.095,,0.096,,0,377470,SIGNOFF PASS rast_partition-eco; all 360 spares kept at master and place
rast_top make signoff 994da6f (dev16 spares),,,,594,21,,36 clusters 648 spare cells; 455 hold buffers; 269 of the overflow on one scan_in[0] net along the north edge; spare check FAIL readout 17 gates against 24 (margin 10, fixed 5943d2e); detailed route at 21 violations after 55 iterations when recorded
rast_top global route dev17 (623a6b6 on dev16 floorplan and views),,,,158,,,42 clusters; 3 repeaters over a partition moved to the mouth; no overflow on the north edge; east end about 50 on spare ties and display nets
rast_top global route dev18 (dev17 with an east-end spare keep-out of 200 um; not taken),,,,179,,,east end clear; crossing and mouth overflow rose
rast_top detailed route dev17 (623a6b6),,,,,25-44,,first route 12 violations after 64 iterations; after antenna repair 25 to 44 after about 45 iterations; not converged when recorded
rast_partition make signoff steps 9f6c7ac (rel14),0.122,,0.081,0,0,370967,make part-final and make signoff-partition in /var/cache/rel14 (clone of 9f6c7ac; partition inputs as at d3eb825): SIGNOFF PASS rast_partition; part-eco BANNED CELLS PASS (17829 kept 100.00%)
rast_top global route 9f6c7ac (rel14 first try),,,,2852,,,FIFO_LEVEL change; decay sequencer drawn to the south arm and the channel; setup estimate -4.72 ns before repair; stopped
rast_top global route exp1 (HEAD flow on RTL before the change),,,,85,,,same views; setup estimate -1.42 ns before repair; stopped at global route
rast_top global route exp3 (sequencer held),,,,193,,,39 sequencer registers and gate held in the FIFO pin band during global placement; taken (ef7f296)
rast_top global route exp5 (sequencer and centre registers held),,,,852,,,busy and sweep registers also held in the west arm; not taken
rast_top global route exp7 (sequencer held south of the FIFO; 6c1be68 withdrawn),,,,1112,,,854 at the crossing and 231 at the mouth; not taken
rast_top detailed route rel14 ef7f296,,,,193,251,,first route 185 after 64 iterations; after two antenna rounds 251 (178 Metal5 shorts over the FIFO); not converged; no sign-off
rast_top global route exp9 (free placement then sequencer cone moved to the band; not taken),,,,2639,,,2114 at the crossing; the sequencer is not the only cluster that moves
rast_top global placement exp10 (inclusive strip region for 2339 named cells; not taken),,,,,,,GPL-0301 utilization 282.902% in the region; stopped
rast_top global placement exp10b (strip region with every strip cell; not taken),,,,,,,region overflow 1.1055 from iteration 500; timing repair stopped on RSZ-2008; no global route
rast_top global route frozen (2172dec flow; exp1 build),,,,85,,,about 54 at the crossing
rast_top detailed route frozen (2172dec flow; exp1 build),,,,,24,,6 Metal1 shorts of two nets at the crossing's corners after the first route; 24 after three cleanup rounds
rast_top FIFO_LEVEL ECO (make top-fifo c87e51f),0.158,0.00,0.059,,0,,signoff rast_top-fifo SIGNOFF PASS; crossing repeaters; setup margin 0.25 ns
rast_partition-eco make part-eco fad7bf3,0.095,,0.096,,0,,signoff rast_partition-eco SIGNOFF PASS; 6_final.odb cbbb3db9cf2e as in the run of dee8be5
rast_top-eco late kit from the FIFO_LEVEL top run 1 (flow of dee8be5),-0.123,-0.556,0.031,,0,,ECO's own timing after round 3; footprint-matched repair left the high_water cone short; not signed off
rast_top-eco late kit run 2 (whole top repaired without footprints to 0.25 ns),,,,,8,,round 1 ended on shorts of net4178 with partition 1 after three cleanup routes; stopped
rast_top-eco late kit run 3 (cone resized in every round),,,,,16,,round 1 ended on shorts of net3105 and net4230 with partitions 1 and 3; stopped
rast_top-eco make top-eco fad7bf3 (run 4),0.038,0.000,0.031,,0,,ECO's own timing after round 3; 99.90% kept; signoff rast_top-eco FAIL clocks (clk_core port skew 0.525 ns); flat timing +0.037/+0.057; idle 17.21%
rast_top-eco late kit trial: round 1 keeping 575 untouched clock wires (global route only),,,,304,,,overflow 304 against 116 without kept wires; not routed further
rast_top-eco make top-eco df8534f (run 5; round 4 restores clk_core_gate_feed4097),0.033,0.000,0.045,,0,,ECO's own timing after round 4; 99.90% kept; 6_final.odb ea7af69e8545 rebuilt identically in a second folder; signoff rast_top-eco SIGNOFF PASS (port skew 0.378 ns); flat timing +0.031/+0.067; idle 17.18%
rast_partition-eco make signoff-partition-eco on the partition GDS that the views hold,0.095,,0.096,,0,,signoff rast_partition-eco SIGNOFF PASS again (the earlier report named another write of the same GDS)
rast_partition make part-final 97c1f3d (spare clock gate; free branch trim 7),0.085,,0.083,,0,369738,signoff rast_partition SIGNOFF PASS; port skew 0.447 ns; 6_final.odb 8c5b04782027
rast_partition-eco make part-eco 97c1f3d,0.082,,0.082,,0,,signoff rast_partition-eco SIGNOFF PASS; 6_final.odb 8f76b4057e48 (built twice alike)
rast_top global route frozen 97c1f3d (crossing repeaters),,,,42,,,first route cut no partition; 4 repeaters after the timing repair; 9 nets cut in the final guides
rast_top global route topB (full route after the repairs; four threads; not taken),,,,,,,6 cuts after the full route and 21 in the final guides
rast_top global route topC (repeater rounds until no cut; not taken),,,,,,,cuts 9 26 44 73 and 107 in the final guides; stopped
rast_top make top-final 97c1f3d,0.534,,0.006,42,0,,detailed route 2 shorts (u_readout.south_data[0] in partition 2) then 0 after the partition-shorts stage; signoff rast_top FAIL clocks (slew 480 ps at busy_centre[1]); 6_final.odb 4a8e88efccc0
rast_top FIFO_LEVEL ECO runs 1-3 on 97c1f3d (pin swaps; not taken),-0.147,,0.143,,0,,cone short after every round: -0.147 / -0.127 / -0.122 ns (ECO extraction)
rast_top FIFO_LEVEL ECO make top-fifo 2d5e911 (no pin swaps; five rounds),0.253,0.000,0.138,,0,,ECO extraction after round 5; 99.55% kept; sign-off not ended at landing
rast_top-eco late kit d1c792f from the FIFO_LEVEL top of 2d5e911 (stopped),,,,,267,,round 1 full route: 25 cuts and 15 crossing repeaters; 267 violations after 53 iterations; no database
