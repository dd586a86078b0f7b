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
