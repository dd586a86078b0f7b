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

# POWER
# The chip feeds each rail from a bump array 50 um apart, whose rows run over
# the partitions' middles, with VSS half a pitch east of VDD.
# BUMPS
# Written by scripts/bump_sources.py (make bump-sources) from the grid: one
# point on each M9 strap under a 16 um pad, at its middle and 1 um inside
# its edges.
[power]
sources.VDD = [
  ["M9", 15.132, 3.800],
  ["M9", 15.132, 10.800],
  ["M9", 15.132, 17.800],
  ["M9", 8.652, 3.800],
  ["M9", 8.652, 10.800],
  ["M9", 8.652, 17.800],
  ["M9", 15.132, 53.800],
  ["M9", 15.132, 60.800],
  ["M9", 15.132, 67.800],
  ["M9", 8.652, 53.800],
  ["M9", 8.652, 60.800],
  ["M9", 8.652, 67.800],
  ["M9", 15.132, 103.800],
  ["M9", 15.132, 110.800],
  ["M9", 15.132, 117.800],
  ["M9", 8.652, 103.800],
  ["M9", 8.652, 110.800],
  ["M9", 8.652, 117.800],
  ["M9", 15.132, 153.800],
  ["M9", 15.132, 160.800],
  ["M9", 15.132, 167.800],
  ["M9", 8.652, 153.800],
  ["M9", 8.652, 160.800],
  ["M9", 8.652, 167.800],
  ["M9", 15.132, 203.800],
  ["M9", 15.132, 210.800],
  ["M9", 15.132, 217.800],
  ["M9", 8.652, 203.800],
  ["M9", 8.652, 210.800],
  ["M9", 8.652, 217.800],
  ["M9", 15.132, 253.800],
  ["M9", 15.132, 260.800],
  ["M9", 15.132, 267.800],
  ["M9", 8.652, 253.800],
  ["M9", 8.652, 260.800],
  ["M9", 8.652, 267.800],
  ["M9", 66.972, 3.800],
  ["M9", 66.972, 10.800],
  ["M9", 66.972, 17.800],
  ["M9", 60.492, 3.800],
  ["M9", 60.492, 10.800],
  ["M9", 60.492, 17.800],
  ["M9", 66.972, 53.800],
  ["M9", 66.972, 60.800],
  ["M9", 66.972, 67.800],
  ["M9", 60.492, 53.800],
  ["M9", 60.492, 60.800],
  ["M9", 60.492, 67.800],
  ["M9", 66.972, 103.800],
  ["M9", 66.972, 110.800],
  ["M9", 66.972, 117.800],
  ["M9", 60.492, 103.800],
  ["M9", 60.492, 110.800],
  ["M9", 60.492, 117.800],
  ["M9", 66.972, 153.800],
  ["M9", 66.972, 160.800],
  ["M9", 66.972, 167.800],
  ["M9", 60.492, 153.800],
  ["M9", 60.492, 160.800],
  ["M9", 60.492, 167.800],
  ["M9", 66.972, 203.800],
  ["M9", 66.972, 210.800],
  ["M9", 66.972, 217.800],
  ["M9", 60.492, 203.800],
  ["M9", 60.492, 210.800],
  ["M9", 60.492, 217.800],
  ["M9", 66.972, 253.800],
  ["M9", 66.972, 260.800],
  ["M9", 66.972, 267.800],
  ["M9", 60.492, 253.800],
  ["M9", 60.492, 260.800],
  ["M9", 60.492, 267.800],
  ["M9", 118.812, 3.800],
  ["M9", 118.812, 10.800],
  ["M9", 118.812, 17.800],
  ["M9", 112.332, 3.800],
  ["M9", 112.332, 10.800],
  ["M9", 112.332, 17.800],
  ["M9", 105.852, 3.800],
  ["M9", 105.852, 10.800],
  ["M9", 105.852, 17.800],
  ["M9", 118.812, 53.800],
  ["M9", 118.812, 60.800],
  ["M9", 118.812, 67.800],
  ["M9", 112.332, 53.800],
  ["M9", 112.332, 60.800],
  ["M9", 112.332, 67.800],
  ["M9", 105.852, 53.800],
  ["M9", 105.852, 60.800],
  ["M9", 105.852, 67.800],
  ["M9", 118.812, 103.800],
  ["M9", 118.812, 110.800],
  ["M9", 118.812, 117.800],
  ["M9", 112.332, 103.800],
  ["M9", 112.332, 110.800],
  ["M9", 112.332, 117.800],
  ["M9", 105.852, 103.800],
  ["M9", 105.852, 110.800],
  ["M9", 105.852, 117.800],
  ["M9", 118.812, 153.800],
  ["M9", 118.812, 160.800],
  ["M9", 118.812, 167.800],
  ["M9", 112.332, 153.800],
  ["M9", 112.332, 160.800],
  ["M9", 112.332, 167.800],
  ["M9", 105.852, 153.800],
  ["M9", 105.852, 160.800],
  ["M9", 105.852, 167.800],
  ["M9", 118.812, 203.800],
  ["M9", 118.812, 210.800],
  ["M9", 118.812, 217.800],
  ["M9", 112.332, 203.800],
  ["M9", 112.332, 210.800],
  ["M9", 112.332, 217.800],
  ["M9", 105.852, 203.800],
  ["M9", 105.852, 210.800],
  ["M9", 105.852, 217.800],
  ["M9", 118.812, 253.800],
  ["M9", 118.812, 260.800],
  ["M9", 118.812, 267.800],
  ["M9", 112.332, 253.800],
  ["M9", 112.332, 260.800],
  ["M9", 112.332, 267.800],
  ["M9", 105.852, 253.800],
  ["M9", 105.852, 260.800],
  ["M9", 105.852, 267.800],
  ["M9", 164.172, 3.800],
  ["M9", 164.172, 10.800],
  ["M9", 164.172, 17.800],
  ["M9", 157.692, 3.800],
  ["M9", 157.692, 10.800],
  ["M9", 157.692, 17.800],
  ["M9", 164.172, 53.800],
  ["M9", 164.172, 60.800],
  ["M9", 164.172, 67.800],
  ["M9", 157.692, 53.800],
  ["M9", 157.692, 60.800],
  ["M9", 157.692, 67.800],
  ["M9", 164.172, 103.800],
  ["M9", 164.172, 110.800],
  ["M9", 164.172, 117.800],
  ["M9", 157.692, 103.800],
  ["M9", 157.692, 110.800],
  ["M9", 157.692, 117.800],
  ["M9", 164.172, 153.800],
  ["M9", 164.172, 160.800],
  ["M9", 164.172, 167.800],
  ["M9", 157.692, 153.800],
  ["M9", 157.692, 160.800],
  ["M9", 157.692, 167.800],
  ["M9", 164.172, 203.800],
  ["M9", 164.172, 210.800],
  ["M9", 164.172, 217.800],
  ["M9", 157.692, 203.800],
  ["M9", 157.692, 210.800],
  ["M9", 157.692, 217.800],
  ["M9", 164.172, 253.800],
  ["M9", 164.172, 260.800],
  ["M9", 164.172, 267.800],
  ["M9", 157.692, 253.800],
  ["M9", 157.692, 260.800],
  ["M9", 157.692, 267.800],
  ["M9", 216.012, 3.800],
  ["M9", 216.012, 10.800],
  ["M9", 216.012, 17.800],
  ["M9", 209.532, 3.800],
  ["M9", 209.532, 10.800],
  ["M9", 209.532, 17.800],
  ["M9", 216.012, 53.800],
  ["M9", 216.012, 60.800],
  ["M9", 216.012, 67.800],
  ["M9", 209.532, 53.800],
  ["M9", 209.532, 60.800],
  ["M9", 209.532, 67.800],
  ["M9", 216.012, 103.800],
  ["M9", 216.012, 110.800],
  ["M9", 216.012, 117.800],
  ["M9", 209.532, 103.800],
  ["M9", 209.532, 110.800],
  ["M9", 209.532, 117.800],
  ["M9", 216.012, 153.800],
  ["M9", 216.012, 160.800],
  ["M9", 216.012, 167.800],
  ["M9", 209.532, 153.800],
  ["M9", 209.532, 160.800],
  ["M9", 209.532, 167.800],
  ["M9", 216.012, 203.800],
  ["M9", 216.012, 210.800],
  ["M9", 216.012, 217.800],
  ["M9", 209.532, 203.800],
  ["M9", 209.532, 210.800],
  ["M9", 209.532, 217.800],
  ["M9", 216.012, 253.800],
  ["M9", 216.012, 260.800],
  ["M9", 216.012, 267.800],
  ["M9", 209.532, 253.800],
  ["M9", 209.532, 260.800],
  ["M9", 209.532, 267.800],
  ["M9", 267.852, 3.800],
  ["M9", 267.852, 10.800],
  ["M9", 267.852, 17.800],
  ["M9", 261.372, 3.800],
  ["M9", 261.372, 10.800],
  ["M9", 261.372, 17.800],
  ["M9", 254.892, 3.800],
  ["M9", 254.892, 10.800],
  ["M9", 254.892, 17.800],
  ["M9", 267.852, 53.800],
  ["M9", 267.852, 60.800],
  ["M9", 267.852, 67.800],
  ["M9", 261.372, 53.800],
  ["M9", 261.372, 60.800],
  ["M9", 261.372, 67.800],
  ["M9", 254.892, 53.800],
  ["M9", 254.892, 60.800],
  ["M9", 254.892, 67.800],
  ["M9", 267.852, 103.800],
  ["M9", 267.852, 110.800],
  ["M9", 267.852, 117.800],
  ["M9", 261.372, 103.800],
  ["M9", 261.372, 110.800],
  ["M9", 261.372, 117.800],
  ["M9", 254.892, 103.800],
  ["M9", 254.892, 110.800],
  ["M9", 254.892, 117.800],
  ["M9", 267.852, 153.800],
  ["M9", 267.852, 160.800],
  ["M9", 267.852, 167.800],
  ["M9", 261.372, 153.800],
  ["M9", 261.372, 160.800],
  ["M9", 261.372, 167.800],
  ["M9", 254.892, 153.800],
  ["M9", 254.892, 160.800],
  ["M9", 254.892, 167.800],
  ["M9", 267.852, 203.800],
  ["M9", 267.852, 210.800],
  ["M9", 267.852, 217.800],
  ["M9", 261.372, 203.800],
  ["M9", 261.372, 210.800],
  ["M9", 261.372, 217.800],
  ["M9", 254.892, 203.800],
  ["M9", 254.892, 210.800],
  ["M9", 254.892, 217.800],
  ["M9", 267.852, 253.800],
  ["M9", 267.852, 260.800],
  ["M9", 267.852, 267.800],
  ["M9", 261.372, 253.800],
  ["M9", 261.372, 260.800],
  ["M9", 261.372, 267.800],
  ["M9", 254.892, 253.800],
  ["M9", 254.892, 260.800],
  ["M9", 254.892, 267.800],
  ["M9", 319.692, 3.800],
  ["M9", 319.692, 10.800],
  ["M9", 319.692, 17.800],
  ["M9", 313.212, 3.800],
  ["M9", 313.212, 10.800],
  ["M9", 313.212, 17.800],
  ["M9", 306.732, 3.800],
  ["M9", 306.732, 10.800],
  ["M9", 306.732, 17.800],
  ["M9", 319.692, 53.800],
  ["M9", 319.692, 60.800],
  ["M9", 319.692, 67.800],
  ["M9", 313.212, 53.800],
  ["M9", 313.212, 60.800],
  ["M9", 313.212, 67.800],
  ["M9", 306.732, 53.800],
  ["M9", 306.732, 60.800],
  ["M9", 306.732, 67.800],
  ["M9", 319.692, 103.800],
  ["M9", 319.692, 110.800],
  ["M9", 319.692, 117.800],
  ["M9", 313.212, 103.800],
  ["M9", 313.212, 110.800],
  ["M9", 313.212, 117.800],
  ["M9", 306.732, 103.800],
  ["M9", 306.732, 110.800],
  ["M9", 306.732, 117.800],
  ["M9", 319.692, 153.800],
  ["M9", 319.692, 160.800],
  ["M9", 319.692, 167.800],
  ["M9", 313.212, 153.800],
  ["M9", 313.212, 160.800],
  ["M9", 313.212, 167.800],
  ["M9", 306.732, 153.800],
  ["M9", 306.732, 160.800],
  ["M9", 306.732, 167.800],
  ["M9", 319.692, 203.800],
  ["M9", 319.692, 210.800],
  ["M9", 319.692, 217.800],
  ["M9", 313.212, 203.800],
  ["M9", 313.212, 210.800],
  ["M9", 313.212, 217.800],
  ["M9", 306.732, 203.800],
  ["M9", 306.732, 210.800],
  ["M9", 306.732, 217.800],
  ["M9", 319.692, 253.800],
  ["M9", 319.692, 260.800],
  ["M9", 319.692, 267.800],
  ["M9", 313.212, 253.800],
  ["M9", 313.212, 260.800],
  ["M9", 313.212, 267.800],
  ["M9", 306.732, 253.800],
  ["M9", 306.732, 260.800],
  ["M9", 306.732, 267.800],
  ["M9", 365.052, 3.800],
  ["M9", 365.052, 10.800],
  ["M9", 365.052, 17.800],
  ["M9", 358.572, 3.800],
  ["M9", 358.572, 10.800],
  ["M9", 358.572, 17.800],
  ["M9", 365.052, 53.800],
  ["M9", 365.052, 60.800],
  ["M9", 365.052, 67.800],
  ["M9", 358.572, 53.800],
  ["M9", 358.572, 60.800],
  ["M9", 358.572, 67.800],
  ["M9", 365.052, 103.800],
  ["M9", 365.052, 110.800],
  ["M9", 365.052, 117.800],
  ["M9", 358.572, 103.800],
  ["M9", 358.572, 110.800],
  ["M9", 358.572, 117.800],
  ["M9", 365.052, 153.800],
  ["M9", 365.052, 160.800],
  ["M9", 365.052, 167.800],
  ["M9", 358.572, 153.800],
  ["M9", 358.572, 160.800],
  ["M9", 358.572, 167.800],
  ["M9", 365.052, 203.800],
  ["M9", 365.052, 210.800],
  ["M9", 365.052, 217.800],
  ["M9", 358.572, 203.800],
  ["M9", 358.572, 210.800],
  ["M9", 358.572, 217.800],
  ["M9", 365.052, 253.800],
  ["M9", 365.052, 260.800],
  ["M9", 365.052, 267.800],
  ["M9", 358.572, 253.800],
  ["M9", 358.572, 260.800],
  ["M9", 358.572, 267.800],
  ["M9", 416.892, 3.800],
  ["M9", 416.892, 10.800],
  ["M9", 416.892, 17.800],
  ["M9", 410.412, 3.800],
  ["M9", 410.412, 10.800],
  ["M9", 410.412, 17.800],
  ["M9", 416.892, 53.800],
  ["M9", 416.892, 60.800],
  ["M9", 416.892, 67.800],
  ["M9", 410.412, 53.800],
  ["M9", 410.412, 60.800],
  ["M9", 410.412, 67.800],
  ["M9", 416.892, 103.800],
  ["M9", 416.892, 110.800],
  ["M9", 416.892, 117.800],
  ["M9", 410.412, 103.800],
  ["M9", 410.412, 110.800],
  ["M9", 410.412, 117.800],
  ["M9", 416.892, 153.800],
  ["M9", 416.892, 160.800],
  ["M9", 416.892, 167.800],
  ["M9", 410.412, 153.800],
  ["M9", 410.412, 160.800],
  ["M9", 410.412, 167.800],
  ["M9", 416.892, 203.800],
  ["M9", 416.892, 210.800],
  ["M9", 416.892, 217.800],
  ["M9", 410.412, 203.800],
  ["M9", 410.412, 210.800],
  ["M9", 410.412, 217.800],
  ["M9", 416.892, 253.800],
  ["M9", 416.892, 260.800],
  ["M9", 416.892, 267.800],
  ["M9", 410.412, 253.800],
  ["M9", 410.412, 260.800],
  ["M9", 410.412, 267.800],
  ["M9", 468.732, 3.800],
  ["M9", 468.732, 10.800],
  ["M9", 468.732, 17.800],
  ["M9", 462.252, 3.800],
  ["M9", 462.252, 10.800],
  ["M9", 462.252, 17.800],
  ["M9", 455.772, 3.800],
  ["M9", 455.772, 10.800],
  ["M9", 455.772, 17.800],
  ["M9", 468.732, 53.800],
  ["M9", 468.732, 60.800],
  ["M9", 468.732, 67.800],
  ["M9", 462.252, 53.800],
  ["M9", 462.252, 60.800],
  ["M9", 462.252, 67.800],
  ["M9", 455.772, 53.800],
  ["M9", 455.772, 60.800],
  ["M9", 455.772, 67.800],
  ["M9", 468.732, 103.800],
  ["M9", 468.732, 110.800],
  ["M9", 468.732, 117.800],
  ["M9", 462.252, 103.800],
  ["M9", 462.252, 110.800],
  ["M9", 462.252, 117.800],
  ["M9", 455.772, 103.800],
  ["M9", 455.772, 110.800],
  ["M9", 455.772, 117.800],
  ["M9", 468.732, 153.800],
  ["M9", 468.732, 160.800],
  ["M9", 468.732, 167.800],
  ["M9", 462.252, 153.800],
  ["M9", 462.252, 160.800],
  ["M9", 462.252, 167.800],
  ["M9", 455.772, 153.800],
  ["M9", 455.772, 160.800],
  ["M9", 455.772, 167.800],
  ["M9", 468.732, 203.800],
  ["M9", 468.732, 210.800],
  ["M9", 468.732, 217.800],
  ["M9", 462.252, 203.800],
  ["M9", 462.252, 210.800],
  ["M9", 462.252, 217.800],
  ["M9", 455.772, 203.800],
  ["M9", 455.772, 210.800],
  ["M9", 455.772, 217.800],
  ["M9", 468.732, 253.800],
  ["M9", 468.732, 260.800],
  ["M9", 468.732, 267.800],
  ["M9", 462.252, 253.800],
  ["M9", 462.252, 260.800],
  ["M9", 462.252, 267.800],
  ["M9", 455.772, 253.800],
  ["M9", 455.772, 260.800],
  ["M9", 455.772, 267.800],
  ["M9", 514.092, 3.800],
  ["M9", 514.092, 10.800],
  ["M9", 514.092, 17.800],
  ["M9", 507.612, 3.800],
  ["M9", 507.612, 10.800],
  ["M9", 507.612, 17.800],
  ["M9", 514.092, 53.800],
  ["M9", 514.092, 60.800],
  ["M9", 514.092, 67.800],
  ["M9", 507.612, 53.800],
  ["M9", 507.612, 60.800],
  ["M9", 507.612, 67.800],
  ["M9", 514.092, 103.800],
  ["M9", 514.092, 110.800],
  ["M9", 514.092, 117.800],
  ["M9", 507.612, 103.800],
  ["M9", 507.612, 110.800],
  ["M9", 507.612, 117.800],
  ["M9", 514.092, 153.800],
  ["M9", 514.092, 160.800],
  ["M9", 514.092, 167.800],
  ["M9", 507.612, 153.800],
  ["M9", 507.612, 160.800],
  ["M9", 507.612, 167.800],
  ["M9", 514.092, 203.800],
  ["M9", 514.092, 210.800],
  ["M9", 514.092, 217.800],
  ["M9", 507.612, 203.800],
  ["M9", 507.612, 210.800],
  ["M9", 507.612, 217.800],
  ["M9", 514.092, 253.800],
  ["M9", 514.092, 260.800],
  ["M9", 514.092, 267.800],
  ["M9", 507.612, 253.800],
  ["M9", 507.612, 260.800],
  ["M9", 507.612, 267.800],
]
sources.VSS = [
  ["M9", 44.332, 3.800],
  ["M9", 44.332, 10.800],
  ["M9", 44.332, 17.800],
  ["M9", 37.852, 3.800],
  ["M9", 37.852, 10.800],
  ["M9", 37.852, 17.800],
  ["M9", 31.372, 3.800],
  ["M9", 31.372, 10.800],
  ["M9", 31.372, 17.800],
  ["M9", 44.332, 53.800],
  ["M9", 44.332, 60.800],
  ["M9", 44.332, 67.800],
  ["M9", 37.852, 53.800],
  ["M9", 37.852, 60.800],
  ["M9", 37.852, 67.800],
  ["M9", 31.372, 53.800],
  ["M9", 31.372, 60.800],
  ["M9", 31.372, 67.800],
  ["M9", 44.332, 103.800],
  ["M9", 44.332, 110.800],
  ["M9", 44.332, 117.800],
  ["M9", 37.852, 103.800],
  ["M9", 37.852, 110.800],
  ["M9", 37.852, 117.800],
  ["M9", 31.372, 103.800],
  ["M9", 31.372, 110.800],
  ["M9", 31.372, 117.800],
  ["M9", 44.332, 153.800],
  ["M9", 44.332, 160.800],
  ["M9", 44.332, 167.800],
  ["M9", 37.852, 153.800],
  ["M9", 37.852, 160.800],
  ["M9", 37.852, 167.800],
  ["M9", 31.372, 153.800],
  ["M9", 31.372, 160.800],
  ["M9", 31.372, 167.800],
  ["M9", 44.332, 203.800],
  ["M9", 44.332, 210.800],
  ["M9", 44.332, 217.800],
  ["M9", 37.852, 203.800],
  ["M9", 37.852, 210.800],
  ["M9", 37.852, 217.800],
  ["M9", 31.372, 203.800],
  ["M9", 31.372, 210.800],
  ["M9", 31.372, 217.800],
  ["M9", 44.332, 253.800],
  ["M9", 44.332, 260.800],
  ["M9", 44.332, 267.800],
  ["M9", 37.852, 253.800],
  ["M9", 37.852, 260.800],
  ["M9", 37.852, 267.800],
  ["M9", 31.372, 253.800],
  ["M9", 31.372, 260.800],
  ["M9", 31.372, 267.800],
  ["M9", 89.692, 3.800],
  ["M9", 89.692, 10.800],
  ["M9", 89.692, 17.800],
  ["M9", 83.212, 3.800],
  ["M9", 83.212, 10.800],
  ["M9", 83.212, 17.800],
  ["M9", 89.692, 53.800],
  ["M9", 89.692, 60.800],
  ["M9", 89.692, 67.800],
  ["M9", 83.212, 53.800],
  ["M9", 83.212, 60.800],
  ["M9", 83.212, 67.800],
  ["M9", 89.692, 103.800],
  ["M9", 89.692, 110.800],
  ["M9", 89.692, 117.800],
  ["M9", 83.212, 103.800],
  ["M9", 83.212, 110.800],
  ["M9", 83.212, 117.800],
  ["M9", 89.692, 153.800],
  ["M9", 89.692, 160.800],
  ["M9", 89.692, 167.800],
  ["M9", 83.212, 153.800],
  ["M9", 83.212, 160.800],
  ["M9", 83.212, 167.800],
  ["M9", 89.692, 203.800],
  ["M9", 89.692, 210.800],
  ["M9", 89.692, 217.800],
  ["M9", 83.212, 203.800],
  ["M9", 83.212, 210.800],
  ["M9", 83.212, 217.800],
  ["M9", 89.692, 253.800],
  ["M9", 89.692, 260.800],
  ["M9", 89.692, 267.800],
  ["M9", 83.212, 253.800],
  ["M9", 83.212, 260.800],
  ["M9", 83.212, 267.800],
  ["M9", 141.532, 3.800],
  ["M9", 141.532, 10.800],
  ["M9", 141.532, 17.800],
  ["M9", 135.052, 3.800],
  ["M9", 135.052, 10.800],
  ["M9", 135.052, 17.800],
  ["M9", 141.532, 53.800],
  ["M9", 141.532, 60.800],
  ["M9", 141.532, 67.800],
  ["M9", 135.052, 53.800],
  ["M9", 135.052, 60.800],
  ["M9", 135.052, 67.800],
  ["M9", 141.532, 103.800],
  ["M9", 141.532, 110.800],
  ["M9", 141.532, 117.800],
  ["M9", 135.052, 103.800],
  ["M9", 135.052, 110.800],
  ["M9", 135.052, 117.800],
  ["M9", 141.532, 153.800],
  ["M9", 141.532, 160.800],
  ["M9", 141.532, 167.800],
  ["M9", 135.052, 153.800],
  ["M9", 135.052, 160.800],
  ["M9", 135.052, 167.800],
  ["M9", 141.532, 203.800],
  ["M9", 141.532, 210.800],
  ["M9", 141.532, 217.800],
  ["M9", 135.052, 203.800],
  ["M9", 135.052, 210.800],
  ["M9", 135.052, 217.800],
  ["M9", 141.532, 253.800],
  ["M9", 141.532, 260.800],
  ["M9", 141.532, 267.800],
  ["M9", 135.052, 253.800],
  ["M9", 135.052, 260.800],
  ["M9", 135.052, 267.800],
  ["M9", 193.372, 3.800],
  ["M9", 193.372, 10.800],
  ["M9", 193.372, 17.800],
  ["M9", 186.892, 3.800],
  ["M9", 186.892, 10.800],
  ["M9", 186.892, 17.800],
  ["M9", 180.412, 3.800],
  ["M9", 180.412, 10.800],
  ["M9", 180.412, 17.800],
  ["M9", 193.372, 53.800],
  ["M9", 193.372, 60.800],
  ["M9", 193.372, 67.800],
  ["M9", 186.892, 53.800],
  ["M9", 186.892, 60.800],
  ["M9", 186.892, 67.800],
  ["M9", 180.412, 53.800],
  ["M9", 180.412, 60.800],
  ["M9", 180.412, 67.800],
  ["M9", 193.372, 103.800],
  ["M9", 193.372, 110.800],
  ["M9", 193.372, 117.800],
  ["M9", 186.892, 103.800],
  ["M9", 186.892, 110.800],
  ["M9", 186.892, 117.800],
  ["M9", 180.412, 103.800],
  ["M9", 180.412, 110.800],
  ["M9", 180.412, 117.800],
  ["M9", 193.372, 153.800],
  ["M9", 193.372, 160.800],
  ["M9", 193.372, 167.800],
  ["M9", 186.892, 153.800],
  ["M9", 186.892, 160.800],
  ["M9", 186.892, 167.800],
  ["M9", 180.412, 153.800],
  ["M9", 180.412, 160.800],
  ["M9", 180.412, 167.800],
  ["M9", 193.372, 203.800],
  ["M9", 193.372, 210.800],
  ["M9", 193.372, 217.800],
  ["M9", 186.892, 203.800],
  ["M9", 186.892, 210.800],
  ["M9", 186.892, 217.800],
  ["M9", 180.412, 203.800],
  ["M9", 180.412, 210.800],
  ["M9", 180.412, 217.800],
  ["M9", 193.372, 253.800],
  ["M9", 193.372, 260.800],
  ["M9", 193.372, 267.800],
  ["M9", 186.892, 253.800],
  ["M9", 186.892, 260.800],
  ["M9", 186.892, 267.800],
  ["M9", 180.412, 253.800],
  ["M9", 180.412, 260.800],
  ["M9", 180.412, 267.800],
  ["M9", 245.212, 3.800],
  ["M9", 245.212, 10.800],
  ["M9", 245.212, 17.800],
  ["M9", 238.732, 3.800],
  ["M9", 238.732, 10.800],
  ["M9", 238.732, 17.800],
  ["M9", 232.252, 3.800],
  ["M9", 232.252, 10.800],
  ["M9", 232.252, 17.800],
  ["M9", 245.212, 53.800],
  ["M9", 245.212, 60.800],
  ["M9", 245.212, 67.800],
  ["M9", 238.732, 53.800],
  ["M9", 238.732, 60.800],
  ["M9", 238.732, 67.800],
  ["M9", 232.252, 53.800],
  ["M9", 232.252, 60.800],
  ["M9", 232.252, 67.800],
  ["M9", 245.212, 103.800],
  ["M9", 245.212, 110.800],
  ["M9", 245.212, 117.800],
  ["M9", 238.732, 103.800],
  ["M9", 238.732, 110.800],
  ["M9", 238.732, 117.800],
  ["M9", 232.252, 103.800],
  ["M9", 232.252, 110.800],
  ["M9", 232.252, 117.800],
  ["M9", 245.212, 153.800],
  ["M9", 245.212, 160.800],
  ["M9", 245.212, 167.800],
  ["M9", 238.732, 153.800],
  ["M9", 238.732, 160.800],
  ["M9", 238.732, 167.800],
  ["M9", 232.252, 153.800],
  ["M9", 232.252, 160.800],
  ["M9", 232.252, 167.800],
  ["M9", 245.212, 203.800],
  ["M9", 245.212, 210.800],
  ["M9", 245.212, 217.800],
  ["M9", 238.732, 203.800],
  ["M9", 238.732, 210.800],
  ["M9", 238.732, 217.800],
  ["M9", 232.252, 203.800],
  ["M9", 232.252, 210.800],
  ["M9", 232.252, 217.800],
  ["M9", 245.212, 253.800],
  ["M9", 245.212, 260.800],
  ["M9", 245.212, 267.800],
  ["M9", 238.732, 253.800],
  ["M9", 238.732, 260.800],
  ["M9", 238.732, 267.800],
  ["M9", 232.252, 253.800],
  ["M9", 232.252, 260.800],
  ["M9", 232.252, 267.800],
  ["M9", 290.572, 3.800],
  ["M9", 290.572, 10.800],
  ["M9", 290.572, 17.800],
  ["M9", 284.092, 3.800],
  ["M9", 284.092, 10.800],
  ["M9", 284.092, 17.800],
  ["M9", 290.572, 53.800],
  ["M9", 290.572, 60.800],
  ["M9", 290.572, 67.800],
  ["M9", 284.092, 53.800],
  ["M9", 284.092, 60.800],
  ["M9", 284.092, 67.800],
  ["M9", 290.572, 103.800],
  ["M9", 290.572, 110.800],
  ["M9", 290.572, 117.800],
  ["M9", 284.092, 103.800],
  ["M9", 284.092, 110.800],
  ["M9", 284.092, 117.800],
  ["M9", 290.572, 153.800],
  ["M9", 290.572, 160.800],
  ["M9", 290.572, 167.800],
  ["M9", 284.092, 153.800],
  ["M9", 284.092, 160.800],
  ["M9", 284.092, 167.800],
  ["M9", 290.572, 203.800],
  ["M9", 290.572, 210.800],
  ["M9", 290.572, 217.800],
  ["M9", 284.092, 203.800],
  ["M9", 284.092, 210.800],
  ["M9", 284.092, 217.800],
  ["M9", 290.572, 253.800],
  ["M9", 290.572, 260.800],
  ["M9", 290.572, 267.800],
  ["M9", 284.092, 253.800],
  ["M9", 284.092, 260.800],
  ["M9", 284.092, 267.800],
  ["M9", 342.412, 3.800],
  ["M9", 342.412, 10.800],
  ["M9", 342.412, 17.800],
  ["M9", 335.932, 3.800],
  ["M9", 335.932, 10.800],
  ["M9", 335.932, 17.800],
  ["M9", 342.412, 53.800],
  ["M9", 342.412, 60.800],
  ["M9", 342.412, 67.800],
  ["M9", 335.932, 53.800],
  ["M9", 335.932, 60.800],
  ["M9", 335.932, 67.800],
  ["M9", 342.412, 103.800],
  ["M9", 342.412, 110.800],
  ["M9", 342.412, 117.800],
  ["M9", 335.932, 103.800],
  ["M9", 335.932, 110.800],
  ["M9", 335.932, 117.800],
  ["M9", 342.412, 153.800],
  ["M9", 342.412, 160.800],
  ["M9", 342.412, 167.800],
  ["M9", 335.932, 153.800],
  ["M9", 335.932, 160.800],
  ["M9", 335.932, 167.800],
  ["M9", 342.412, 203.800],
  ["M9", 342.412, 210.800],
  ["M9", 342.412, 217.800],
  ["M9", 335.932, 203.800],
  ["M9", 335.932, 210.800],
  ["M9", 335.932, 217.800],
  ["M9", 342.412, 253.800],
  ["M9", 342.412, 260.800],
  ["M9", 342.412, 267.800],
  ["M9", 335.932, 253.800],
  ["M9", 335.932, 260.800],
  ["M9", 335.932, 267.800],
  ["M9", 394.252, 3.800],
  ["M9", 394.252, 10.800],
  ["M9", 394.252, 17.800],
  ["M9", 387.772, 3.800],
  ["M9", 387.772, 10.800],
  ["M9", 387.772, 17.800],
  ["M9", 381.292, 3.800],
  ["M9", 381.292, 10.800],
  ["M9", 381.292, 17.800],
  ["M9", 394.252, 53.800],
  ["M9", 394.252, 60.800],
  ["M9", 394.252, 67.800],
  ["M9", 387.772, 53.800],
  ["M9", 387.772, 60.800],
  ["M9", 387.772, 67.800],
  ["M9", 381.292, 53.800],
  ["M9", 381.292, 60.800],
  ["M9", 381.292, 67.800],
  ["M9", 394.252, 103.800],
  ["M9", 394.252, 110.800],
  ["M9", 394.252, 117.800],
  ["M9", 387.772, 103.800],
  ["M9", 387.772, 110.800],
  ["M9", 387.772, 117.800],
  ["M9", 381.292, 103.800],
  ["M9", 381.292, 110.800],
  ["M9", 381.292, 117.800],
  ["M9", 394.252, 153.800],
  ["M9", 394.252, 160.800],
  ["M9", 394.252, 167.800],
  ["M9", 387.772, 153.800],
  ["M9", 387.772, 160.800],
  ["M9", 387.772, 167.800],
  ["M9", 381.292, 153.800],
  ["M9", 381.292, 160.800],
  ["M9", 381.292, 167.800],
  ["M9", 394.252, 203.800],
  ["M9", 394.252, 210.800],
  ["M9", 394.252, 217.800],
  ["M9", 387.772, 203.800],
  ["M9", 387.772, 210.800],
  ["M9", 387.772, 217.800],
  ["M9", 381.292, 203.800],
  ["M9", 381.292, 210.800],
  ["M9", 381.292, 217.800],
  ["M9", 394.252, 253.800],
  ["M9", 394.252, 260.800],
  ["M9", 394.252, 267.800],
  ["M9", 387.772, 253.800],
  ["M9", 387.772, 260.800],
  ["M9", 387.772, 267.800],
  ["M9", 381.292, 253.800],
  ["M9", 381.292, 260.800],
  ["M9", 381.292, 267.800],
  ["M9", 439.612, 3.800],
  ["M9", 439.612, 10.800],
  ["M9", 439.612, 17.800],
  ["M9", 433.132, 3.800],
  ["M9", 433.132, 10.800],
  ["M9", 433.132, 17.800],
  ["M9", 439.612, 53.800],
  ["M9", 439.612, 60.800],
  ["M9", 439.612, 67.800],
  ["M9", 433.132, 53.800],
  ["M9", 433.132, 60.800],
  ["M9", 433.132, 67.800],
  ["M9", 439.612, 103.800],
  ["M9", 439.612, 110.800],
  ["M9", 439.612, 117.800],
  ["M9", 433.132, 103.800],
  ["M9", 433.132, 110.800],
  ["M9", 433.132, 117.800],
  ["M9", 439.612, 153.800],
  ["M9", 439.612, 160.800],
  ["M9", 439.612, 167.800],
  ["M9", 433.132, 153.800],
  ["M9", 433.132, 160.800],
  ["M9", 433.132, 167.800],
  ["M9", 439.612, 203.800],
  ["M9", 439.612, 210.800],
  ["M9", 439.612, 217.800],
  ["M9", 433.132, 203.800],
  ["M9", 433.132, 210.800],
  ["M9", 433.132, 217.800],
  ["M9", 439.612, 253.800],
  ["M9", 439.612, 260.800],
  ["M9", 439.612, 267.800],
  ["M9", 433.132, 253.800],
  ["M9", 433.132, 260.800],
  ["M9", 433.132, 267.800],
  ["M9", 491.452, 3.800],
  ["M9", 491.452, 10.800],
  ["M9", 491.452, 17.800],
  ["M9", 484.972, 3.800],
  ["M9", 484.972, 10.800],
  ["M9", 484.972, 17.800],
  ["M9", 491.452, 53.800],
  ["M9", 491.452, 60.800],
  ["M9", 491.452, 67.800],
  ["M9", 484.972, 53.800],
  ["M9", 484.972, 60.800],
  ["M9", 484.972, 67.800],
  ["M9", 491.452, 103.800],
  ["M9", 491.452, 110.800],
  ["M9", 491.452, 117.800],
  ["M9", 484.972, 103.800],
  ["M9", 484.972, 110.800],
  ["M9", 484.972, 117.800],
  ["M9", 491.452, 153.800],
  ["M9", 491.452, 160.800],
  ["M9", 491.452, 167.800],
  ["M9", 484.972, 153.800],
  ["M9", 484.972, 160.800],
  ["M9", 484.972, 167.800],
  ["M9", 491.452, 203.800],
  ["M9", 491.452, 210.800],
  ["M9", 491.452, 217.800],
  ["M9", 484.972, 203.800],
  ["M9", 484.972, 210.800],
  ["M9", 484.972, 217.800],
  ["M9", 491.452, 253.800],
  ["M9", 491.452, 260.800],
  ["M9", 491.452, 267.800],
  ["M9", 484.972, 253.800],
  ["M9", 484.972, 260.800],
  ["M9", 484.972, 267.800],
]
