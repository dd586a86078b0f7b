include = "signoff/shr_top.limits.toml"
design = "designs/shr_top.json"

# The early checks read the placed partition's views (-D lane_views=...).
[vars]
lane_views = "build/shr_lane"

[files]
synth = "build/shr_top/synth.v"
def = "build/shr_top/9_final.def"
gds = "build/shr_top/9_final.gds"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers are words, and BUSY and SEQ act as IDLE and NONSEQ (doc/interface.rst, Registers)"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_bridge.request", "u_cmd_bridge.acknowledge", "u_cmd_bridge.ingest_enable", "u_status_bridge.core_ready", "u_status_bridge.idle", "u_status_bridge.snapshot_request", "u_status_bridge.snapshot_acknowledge"]
reason = "four-phase command and snapshot handshakes and three status levels, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_bridge.held_addr", "u_cmd_bridge.held_op", "u_cmd_bridge.held_data", "u_cmd_bridge.acknowledge_error"]
reason = "command fields held in hclk registers until the acknowledge returns, taken in clk by the synchronized request; the error is taken in hclk by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_bridge.snapshot_skipped", "u_status_bridge.snapshot_malformed", "u_status_bridge.snapshot_deep"]
reason = "status snapshot held in clk registers until the acknowledge, taken in hclk by the synchronized snapshot request's handshake"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane_*.rst_n"]
reason = "the scan-mode reset bypass, which scan_mode = 0 holds off in functional mode; the partitions register rst_n before use"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset_pipe.u_sync.stage1"]
reason = "the raw reset is synchronized as data by a two-stage sync_cell and then pipelined to every destination"
