include = "signoff/shr_lane.limits.toml"
design = "designs/shr_lane.json"

[files]
synth = "build/shr_lane/synth.v"
def = "build/shr_lane/9_final.def"
gds = "build/shr_lane/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shr_lane_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# PORT BUDGETS
# Every port but rst_n and scan_* is registered at the partition. The top
# takes 600 ps of each path, as derived in doc/budgets.rst.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.6]
output_ns = [-0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

# POWER
# The workload's power for each partition, 10% under release 1.3's 36.9 mW.
[[goal]]
figure = "power_mw"
max = 33.2
