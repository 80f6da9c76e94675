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
