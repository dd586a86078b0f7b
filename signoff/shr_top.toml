include = "signoff/shr_top.limits.toml"
design = "designs/shr_top.json"

# The early checks read the placed partition's views (-D lane_views=...).
[vars]
lane_views = "build/shr_lane"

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
lef = "$lane_views/shr_lane.lef"
gds = "build/shr_lane/9_final.gds"
lib = { slow = "$lane_views/shr_lane_SS.lib", typical = "$lane_views/shr_lane_TT.lib", fast = "$lane_views/shr_lane_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# PORTS
# The locked entries cover the data interfaces. Clock, reset and scan ports,
# and every port in shift mode, take the ingest figures.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"
