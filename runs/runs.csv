run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,commit
group_synth_1,2026-12-22,acq_group,synth,0.23,0.00,,,,29793,668694.7,5ea7504
group_place_1,2026-12-22,acq_group,place,0.693,0.00,-0.538,,,32544,754646,9fc7640
group_place_2,2026-12-22,acq_group,place,0.693,0.00,-0.538,,,32544,754646,5ea7504
group_place_3,2026-12-22,acq_group,place,0.342,0.00,-0.542,,,32544,754646,444ab09
group_place_4,2026-12-22,acq_group,place,0.583,0.00,-0.538,,,32667,753794,630f31b
group_cts_1,2026-12-22,acq_group,cts,0.708,0.00,0.100,,,,,3ce9e38
group_route_1,2026-12-22,acq_group,route,0.615,0.00,0.096,0,0,34431,783457,1744614
group_signoff_1,2026-12-22,acq_group,signoff,0.631,0.00,0.078,0,0,34427,783457,1744614
group_route_2,2026-12-22,acq_group,route,0.671,0.00,0.085,0,0,34320,782278,5520ce5
group_signoff_2,2026-12-22,acq_group,signoff,0.702,0.00,0.074,0,0,34316,782278,a35c396
engine_place_1,2026-12-22,acq_engine,place,-0.283,-2.21,0.059,,,,,b423079
engine_cts_1,2026-12-22,acq_engine,cts,0.112,0.00,0.064,,,,,43ba7d3
engine_route_1,2026-12-22,acq_engine,route,0.105,0.00,0.045,21,0,48535,6019717,b423079
engine_route_2,2026-12-22,acq_engine,route,0.364,0.00,0.065,0,0,48898,6028300,43ba7d3
group_signoff_3,2026-12-22,acq_group,signoff,0.702,0.00,0.074,0,210806,34316,782278,324691b
group_signoff_4,2026-12-22,acq_group,signoff,0.702,0.00,0.074,0,2,34316,782278,281bc0a
engine_signoff_1,2026-12-22,acq_engine,signoff,0.555,0.00,0.073,0,0,48546,,6c76850
group_outline_1,2026-12-22,acq_group,route,0.730,0.00,0.108,0,0,34577,784502,793dce8
group_outline_1,2026-12-22,acq_group,signoff,0.758,0.00,0.091,0,0,34577,784502,793dce8
engine_outline_1,2026-12-22,acq_engine,route,0.566,0.00,-0.000,0,0,50331,5721350,39ca9b0
engine_outline_1,2026-12-22,acq_engine,signoff,0.626,0.00,0.061,0,,50331,5721350,729c01c
group_signoff_5,2026-12-22,acq_group,signoff,0.758,0.00,0.091,0,0,,,ea0cacd
engine_signoff_2,2026-12-22,acq_engine,signoff,0.561,0.00,0.071,0,0,,,ea0cacd
group_signoff_6,2026-12-22,acq_group,signoff,0.758,0.00,0.091,0,0,,,1dfe7ab
engine_signoff_3,2026-12-22,acq_engine,signoff,0.561,0.00,0.071,0,0,,,1dfe7ab
group_release_rc_1,2026-12-22,acq_group,signoff,0.656,0.00,0.081,0,0,29859,588223,64fecf1
engine_release_rc_1,2026-12-22,acq_engine,signoff,0.391,0.00,0.065,0,0,42240,882194,64fecf1
group_release_1,2026-12-22,acq_group,signoff,0.656,0.00,0.081,0,0,29859,588223,2004c7f
engine_release_1,2026-12-22,acq_engine,signoff,0.324,0.00,0.066,0,0,42240,880910,2004c7f
group_release_2,2026-12-23,acq_group,signoff,0.656,0.00,0.081,0,0,29859,588223,72cd2a5
engine_release_2,2026-12-23,acq_engine,signoff,0.324,0.00,0.066,0,0,42240,880910,72cd2a5
group_release_3,2026-12-23,acq_group,signoff,0.656,0.00,0.081,0,0,29859,588223,8f6b9a4
engine_eco_release_1,2026-12-23,acq_engine,signoff,0.324,0.00,0.066,0,0,42175,880909,8f6b9a4
group_175_signoff_1,2026-12-23,acq_group_175,signoff,0.181,0.00,0.068,0,0,35837,606568,2ef62d9
engine_175_signoff_1,2026-12-23,acq_engine_175,signoff,0.434,0.00,0.041,0,0,50827,887038,2ef62d9
release_1_2_1_group,2026-12-24,acq_group,signoff,0.431,0.00,0.063,0,0,30255,586819,ee855e2
release_1_2_1_engine,2026-12-24,acq_engine,signoff,0.578,0.00,0.073,0,0,42250,880100,ee855e2
release_2_0_3_group_175,2026-12-24,acq_group_175,signoff,0.227,0.00,0.083,0,0,30160,596878,e97c8dc
release_2_0_3_engine_175,2026-12-24,acq_engine_175,signoff,0.415,0.00,0.044,0,0,43902,892380,e97c8dc
engine_balance_1,2026-12-25,acq_engine,final,0.857,0.00,0.073,0,,,,5eca551
release_1_2_2_group,2026-12-25,acq_group,signoff,0.431,0.00,0.063,0,0,30255,586819,5eca551
release_1_2_3_engine,2026-12-25,acq_engine,signoff,0.857,0.00,0.064,0,0,42250,873280,8b309d2
