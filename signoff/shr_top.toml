include = "signoff/shr_top.limits.toml"
design = "designs/shr_top.json"

[files]
synth = "build/shr_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/shr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shr_top_shift.sdc"]

# MACROS
[[macro]]
name = "shr_lane"
lef = "build/shr_lane/shr_lane.lef"
lib = { slow = "build/shr_lane/shr_lane_SS.lib", typical = "build/shr_lane/shr_lane_TT.lib", fast = "build/shr_lane/shr_lane_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"
