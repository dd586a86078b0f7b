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
