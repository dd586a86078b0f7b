run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_shr_lane,synthesis,-0.052,,,,,4114
synth_shr_top,synthesis,0.001,,,,,4167
synth_shr_lane_chunk8,synthesis,-0.107,,,,,4068
synth_shr_lane_chunk6,synthesis,-0.312,,,,,3826
synth_shr_lane_chunk4,synthesis,-0.128,,,,,3818
ci_shr_lane,placement,0.036,0.000,,,,7236
ci_fresh_shr_lane,placement,0.005,0.000,,,,7356
synth_shr_lane_latest,synthesis,-0.136,,,,,4207
ci_3717029_shr_lane,placement,0.0195,0.000,,,,7524
place_25cefe9_shr_top,placement,0.0598,0.000,,,,113532
route_6be0986_shr_lane,route,0.0237,0.000,0.0093,0,0,7820
route_1649c79_shr_lane,route,0.0305,0.000,0.0082,0,0,8286
route_1649c79_shr_top,route,0.0368,0.000,0.0008,0,0,114107
route_mingrid_shr_top,route,0.0527,0.000,0.0074,0,0,114151
flat_dea6143_func_SS,flat timing,0.0078,0.000,0.0163,,,
flat_mingrid_func_SS,flat timing,0.0301,0.000,0.0156,,,
flat_mingrid_func_FF,flat timing,0.2381,0.000,-0.0005,,,
flat_dea6143_func_FF,flat timing,0.2385,0.000,0.0063,,,
signoff_6da9055_shr_lane,sign-off,0.0360,0.000,0.0081,,0,5752
signoff_6da9055_shr_top,sign-off,0.0193,0.000,0.0089,,0,7202
signoff_f0a0c59_shr_lane,sign-off,0.0360,0.000,0.0081,,0,5752
signoff_f0a0c59_shr_top,sign-off,0.0193,0.000,0.0089,,0,7202
flat_f0a0c59_func_SS,flat timing,0.0188,0.000,0.0155,,,
flat_f0a0c59_func_FF,flat timing,0.2444,0.000,0.0082,,,
flat_f0a0c59_shift_SS,flat timing,7.8849,0.000,0.0155,,,
flat_f0a0c59_shift_FF,flat timing,8.3424,0.000,0.0082,,,
release_98fd9ea_shr_lane,sign-off release,0.0360,0.000,0.0081,,0,5752
release_98fd9ea_shr_top,sign-off release,0.0193,0.000,0.0089,,0,7202
place_2a500ea_shr_lane,placement,0.0003,0.000,,,,8052
place_2a500ea_shr_top,placement,0.1043,0.000,,,,113238
groute_2a500ea_shr_lane,global route,0.0128,,0.0102,0,,
groute_2a500ea_shr_top,global route,0.0440,,0.0103,0,,
route_2a500ea_shr_lane,route,0.0176,0.000,0.0095,0,0,
route_2a500ea_shr_top,route,0.0530,0.000,0.0094,0,0,
route_nodecap_2a500ea_shr_lane,route,0.0180,,0.0095,0,0,
route_nodecap_2a500ea_shr_top,route,0.0530,,0.0094,0,0,
signoff_2a500ea_shr_lane,sign-off,0.0277,0.000,0.0093,,0,5785
signoff_2a500ea_shr_top,sign-off,0.0574,0.000,0.0091,,0,7239
flat_2a500ea_func_SS,flat timing,0.0176,0.000,0.0166,,,
flat_2a500ea_func_FF,flat timing,0.2558,0.000,0.0084,,,
flat_2a500ea_shift_SS,flat timing,7.9714,0.000,0.0166,,,
flat_2a500ea_shift_FF,flat timing,8.3733,0.000,0.0084,,,
release_774ecfa_shr_lane,sign-off release,0.0277,0.000,0.0093,,0,5785
release_774ecfa_shr_top,sign-off release,0.0574,0.000,0.0091,,0,7239
eco_ahb_hole_error_shr_top,ECO stage,0.0530,0.000,0.0094,,0,7239
flat_444c89c_func_SS,flat timing,0.0176,0.000,0.0166,,,
flat_444c89c_func_FF,flat timing,0.2556,0.000,0.0094,,,
release_444c89c_shr_lane,sign-off release,0.0277,0.000,0.0093,,0,5785
release_444c89c_shr_top,sign-off release,0.0551,0.000,0.0091,,0,7239
place_9fc9588_shr_lane,placement,0.0003,0.000,,,,8102
place_9fc9588_shr_top,placement,0.0065,0.000,,,,113475
groute_9fc9588_shr_lane,global route,0.0434,,0.0102,0,,
groute_9fc9588_shr_top,global route,0.0280,,0.0100,0,,
route_9fc9588_shr_lane,route,0.0600,0.000,0.0086,0,0,
route_9fc9588_shr_top,route,0.0543,0.000,0.0056,0,0,
signoff_9fc9588_shr_lane,sign-off,0.0683,0.000,0.0078,,0,5910
flat_9fc9588_func_SS,flat timing,0.0510,0.000,0.0164,,,
flat_9fc9588_func_FF,flat timing,0.2251,0.000,0.0086,,,
flat_9fc9588_shift_SS,flat timing,7.9095,0.000,0.0164,,,
flat_9fc9588_shift_FF,flat timing,8.3473,0.000,0.0086,,,
signoff_9fc9588_shr_top,sign-off,0.0586,0.000,0.0095,,0,7275
release_9fe270c_shr_lane,sign-off release,0.0683,0.000,0.0078,,0,5910
release_9fe270c_shr_top,sign-off release,0.0667,0.000,0.0073,,0,7396
flat_9fe270c_func_SS,flat timing,0.0188,0.000,0.0164,,,
flat_9fe270c_func_FF,flat timing,0.2203,0.000,0.0026,,,
trial_shr_lane_gates_by_logic,route,0.0407,0.000,0.0091,0,0,
trial_shr_lane_recover_margin20,route,0.0443,0.000,0.0094,0,0,
trial_shr_lane_recover_margin15,route,0.0416,0.000,0.0094,0,0,
trial_shr_top_gates_by_logic,route,0.0018,0.000,0.0100,0,0,
route_439fcb4_shr_lane,route,0.0639,0.000,0.0104,0,0,
route_439fcb4_shr_top,route,0.0369,0.000,0.0048,0,0,
signoff_0d03a14_shr_lane,sign-off,0.0385,0.000,0.0107,,0,5832
signoff_0d03a14_shr_top,sign-off,0.0410,0.000,0.0093,,0,7418
flat_439fcb4_func_SS,flat timing,0.0306,0.000,0.0281,,,
flat_439fcb4_func_FF,flat timing,0.2217,0.000,0.0102,,,
flat_439fcb4_shift_SS,flat timing,7.9067,0.000,0.0281,,,
flat_439fcb4_shift_FF,flat timing,8.3499,0.000,0.0102,,,
trace_9fe270c_flat_SS,path trace,0.0188,,,,,
trace_0d03a14_flat_SS,path trace,0.0306,,,,,
trace_9fe270c_top_SS,path trace,0.0248,,,,,
trace_0d03a14_top_SS,path trace,0.0349,,,,,
trace_9fe270c_flat_FF,path trace,,,0.0026,,,
trace_0d03a14_flat_FF,path trace,,,0.0102,,,
trace_9fe270c_top_FF,path trace,,,0.0072,,,
trace_0d03a14_top_FF,path trace,,,0.0102,,,
period_0d03a14_shr_lane,period check 1000 ps,0.0331,0.000,0.0128,,,
period_0d03a14_shr_top,period check 1000 ps,0.0349,0.000,0.0296,,,
speed909_0d03a14_shr_lane,speed grade 909 ps,-0.0579,-121.873,0.0128,,,
speed909_0d03a14_shr_top,speed grade 909 ps,-0.0561,-25.024,0.0296,,,
speed909_0d03a14_flat,speed grade 909 ps,-0.0604,-1011.647,0.0281,,,
signoff_5ae112f_shr_lane,sign-off release bars,0.0385,0.000,0.0107,,0,5832
signoff_5ae112f_shr_top,sign-off release bars,0.0410,0.000,0.0093,,0,7418
lane_rate_10dae28,throughput,,,,,,
synth_a1948d7_shr_top,synthesis,0.001,,,,,4148
signoff_61347f4_shr_lane,sign-off,0.0385,0.000,0.0097,,0,5867
signoff_61347f4_shr_top,sign-off,0.0378,0.000,0.0102,,0,7308
lane_rate_dab66a4,throughput,,,,,,
groute_c08179f_shr_top,global route,-0.0506,,0.0112,,,
signoff_ac743d8_shr_lane,sign-off,0.0366,0.000,0.0097,,0,6007
signoff_ac743d8_shr_top,sign-off,0.0206,0.000,0.0097,,0,7318
release_5f8cb07_shr_lane,sign-off release,0.0366,0.000,0.0097,,0,6007
release_5f8cb07_shr_top,sign-off release,0.0206,0.000,0.0097,,0,7318
