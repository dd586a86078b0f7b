# The early checks read the placed partition's views (-D lane_views=...).
[vars]
lane_views = "build/shr_lane"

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
  ["M9", 15.432, 3.800],
  ["M9", 15.432, 10.800],
  ["M9", 15.432, 17.800],
  ["M9", 8.952, 3.800],
  ["M9", 8.952, 10.800],
  ["M9", 8.952, 17.800],
  ["M9", 15.432, 53.800],
  ["M9", 15.432, 60.800],
  ["M9", 15.432, 67.800],
  ["M9", 8.952, 53.800],
  ["M9", 8.952, 60.800],
  ["M9", 8.952, 67.800],
  ["M9", 15.432, 103.800],
  ["M9", 15.432, 110.800],
  ["M9", 15.432, 117.800],
  ["M9", 8.952, 103.800],
  ["M9", 8.952, 110.800],
  ["M9", 8.952, 117.800],
  ["M9", 15.432, 153.800],
  ["M9", 15.432, 160.800],
  ["M9", 15.432, 167.800],
  ["M9", 8.952, 153.800],
  ["M9", 8.952, 160.800],
  ["M9", 8.952, 167.800],
  ["M9", 15.432, 203.800],
  ["M9", 15.432, 210.800],
  ["M9", 15.432, 217.800],
  ["M9", 8.952, 203.800],
  ["M9", 8.952, 210.800],
  ["M9", 8.952, 217.800],
  ["M9", 15.432, 253.800],
  ["M9", 15.432, 260.800],
  ["M9", 15.432, 267.800],
  ["M9", 8.952, 253.800],
  ["M9", 8.952, 260.800],
  ["M9", 8.952, 267.800],
  ["M9", 67.272, 3.800],
  ["M9", 67.272, 10.800],
  ["M9", 67.272, 17.800],
  ["M9", 60.792, 3.800],
  ["M9", 60.792, 10.800],
  ["M9", 60.792, 17.800],
  ["M9", 67.272, 53.800],
  ["M9", 67.272, 60.800],
  ["M9", 67.272, 67.800],
  ["M9", 60.792, 53.800],
  ["M9", 60.792, 60.800],
  ["M9", 60.792, 67.800],
  ["M9", 67.272, 103.800],
  ["M9", 67.272, 110.800],
  ["M9", 67.272, 117.800],
  ["M9", 60.792, 103.800],
  ["M9", 60.792, 110.800],
  ["M9", 60.792, 117.800],
  ["M9", 67.272, 153.800],
  ["M9", 67.272, 160.800],
  ["M9", 67.272, 167.800],
  ["M9", 60.792, 153.800],
  ["M9", 60.792, 160.800],
  ["M9", 60.792, 167.800],
  ["M9", 67.272, 203.800],
  ["M9", 67.272, 210.800],
  ["M9", 67.272, 217.800],
  ["M9", 60.792, 203.800],
  ["M9", 60.792, 210.800],
  ["M9", 60.792, 217.800],
  ["M9", 67.272, 253.800],
  ["M9", 67.272, 260.800],
  ["M9", 67.272, 267.800],
  ["M9", 60.792, 253.800],
  ["M9", 60.792, 260.800],
  ["M9", 60.792, 267.800],
  ["M9", 119.112, 3.800],
  ["M9", 119.112, 10.800],
  ["M9", 119.112, 17.800],
  ["M9", 112.632, 3.800],
  ["M9", 112.632, 10.800],
  ["M9", 112.632, 17.800],
  ["M9", 106.152, 3.800],
  ["M9", 106.152, 10.800],
  ["M9", 106.152, 17.800],
  ["M9", 119.112, 53.800],
  ["M9", 119.112, 60.800],
  ["M9", 119.112, 67.800],
  ["M9", 112.632, 53.800],
  ["M9", 112.632, 60.800],
  ["M9", 112.632, 67.800],
  ["M9", 106.152, 53.800],
  ["M9", 106.152, 60.800],
  ["M9", 106.152, 67.800],
  ["M9", 119.112, 103.800],
  ["M9", 119.112, 110.800],
  ["M9", 119.112, 117.800],
  ["M9", 112.632, 103.800],
  ["M9", 112.632, 110.800],
  ["M9", 112.632, 117.800],
  ["M9", 106.152, 103.800],
  ["M9", 106.152, 110.800],
  ["M9", 106.152, 117.800],
  ["M9", 119.112, 153.800],
  ["M9", 119.112, 160.800],
  ["M9", 119.112, 167.800],
  ["M9", 112.632, 153.800],
  ["M9", 112.632, 160.800],
  ["M9", 112.632, 167.800],
  ["M9", 106.152, 153.800],
  ["M9", 106.152, 160.800],
  ["M9", 106.152, 167.800],
  ["M9", 119.112, 203.800],
  ["M9", 119.112, 210.800],
  ["M9", 119.112, 217.800],
  ["M9", 112.632, 203.800],
  ["M9", 112.632, 210.800],
  ["M9", 112.632, 217.800],
  ["M9", 106.152, 203.800],
  ["M9", 106.152, 210.800],
  ["M9", 106.152, 217.800],
  ["M9", 119.112, 253.800],
  ["M9", 119.112, 260.800],
  ["M9", 119.112, 267.800],
  ["M9", 112.632, 253.800],
  ["M9", 112.632, 260.800],
  ["M9", 112.632, 267.800],
  ["M9", 106.152, 253.800],
  ["M9", 106.152, 260.800],
  ["M9", 106.152, 267.800],
  ["M9", 164.472, 3.800],
  ["M9", 164.472, 10.800],
  ["M9", 164.472, 17.800],
  ["M9", 157.992, 3.800],
  ["M9", 157.992, 10.800],
  ["M9", 157.992, 17.800],
  ["M9", 164.472, 53.800],
  ["M9", 164.472, 60.800],
  ["M9", 164.472, 67.800],
  ["M9", 157.992, 53.800],
  ["M9", 157.992, 60.800],
  ["M9", 157.992, 67.800],
  ["M9", 164.472, 103.800],
  ["M9", 164.472, 110.800],
  ["M9", 164.472, 117.800],
  ["M9", 157.992, 103.800],
  ["M9", 157.992, 110.800],
  ["M9", 157.992, 117.800],
  ["M9", 164.472, 153.800],
  ["M9", 164.472, 160.800],
  ["M9", 164.472, 167.800],
  ["M9", 157.992, 153.800],
  ["M9", 157.992, 160.800],
  ["M9", 157.992, 167.800],
  ["M9", 164.472, 203.800],
  ["M9", 164.472, 210.800],
  ["M9", 164.472, 217.800],
  ["M9", 157.992, 203.800],
  ["M9", 157.992, 210.800],
  ["M9", 157.992, 217.800],
  ["M9", 164.472, 253.800],
  ["M9", 164.472, 260.800],
  ["M9", 164.472, 267.800],
  ["M9", 157.992, 253.800],
  ["M9", 157.992, 260.800],
  ["M9", 157.992, 267.800],
  ["M9", 216.312, 3.800],
  ["M9", 216.312, 10.800],
  ["M9", 216.312, 17.800],
  ["M9", 209.832, 3.800],
  ["M9", 209.832, 10.800],
  ["M9", 209.832, 17.800],
  ["M9", 216.312, 53.800],
  ["M9", 216.312, 60.800],
  ["M9", 216.312, 67.800],
  ["M9", 209.832, 53.800],
  ["M9", 209.832, 60.800],
  ["M9", 209.832, 67.800],
  ["M9", 216.312, 103.800],
  ["M9", 216.312, 110.800],
  ["M9", 216.312, 117.800],
  ["M9", 209.832, 103.800],
  ["M9", 209.832, 110.800],
  ["M9", 209.832, 117.800],
  ["M9", 216.312, 153.800],
  ["M9", 216.312, 160.800],
  ["M9", 216.312, 167.800],
  ["M9", 209.832, 153.800],
  ["M9", 209.832, 160.800],
  ["M9", 209.832, 167.800],
  ["M9", 216.312, 203.800],
  ["M9", 216.312, 210.800],
  ["M9", 216.312, 217.800],
  ["M9", 209.832, 203.800],
  ["M9", 209.832, 210.800],
  ["M9", 209.832, 217.800],
  ["M9", 216.312, 253.800],
  ["M9", 216.312, 260.800],
  ["M9", 216.312, 267.800],
  ["M9", 209.832, 253.800],
  ["M9", 209.832, 260.800],
  ["M9", 209.832, 267.800],
  ["M9", 268.152, 3.800],
  ["M9", 268.152, 10.800],
  ["M9", 268.152, 17.800],
  ["M9", 261.672, 3.800],
  ["M9", 261.672, 10.800],
  ["M9", 261.672, 17.800],
  ["M9", 255.192, 3.800],
  ["M9", 255.192, 10.800],
  ["M9", 255.192, 17.800],
  ["M9", 268.152, 53.800],
  ["M9", 268.152, 60.800],
  ["M9", 268.152, 67.800],
  ["M9", 261.672, 53.800],
  ["M9", 261.672, 60.800],
  ["M9", 261.672, 67.800],
  ["M9", 255.192, 53.800],
  ["M9", 255.192, 60.800],
  ["M9", 255.192, 67.800],
  ["M9", 268.152, 103.800],
  ["M9", 268.152, 110.800],
  ["M9", 268.152, 117.800],
  ["M9", 261.672, 103.800],
  ["M9", 261.672, 110.800],
  ["M9", 261.672, 117.800],
  ["M9", 255.192, 103.800],
  ["M9", 255.192, 110.800],
  ["M9", 255.192, 117.800],
  ["M9", 268.152, 153.800],
  ["M9", 268.152, 160.800],
  ["M9", 268.152, 167.800],
  ["M9", 261.672, 153.800],
  ["M9", 261.672, 160.800],
  ["M9", 261.672, 167.800],
  ["M9", 255.192, 153.800],
  ["M9", 255.192, 160.800],
  ["M9", 255.192, 167.800],
  ["M9", 268.152, 203.800],
  ["M9", 268.152, 210.800],
  ["M9", 268.152, 217.800],
  ["M9", 261.672, 203.800],
  ["M9", 261.672, 210.800],
  ["M9", 261.672, 217.800],
  ["M9", 255.192, 203.800],
  ["M9", 255.192, 210.800],
  ["M9", 255.192, 217.800],
  ["M9", 268.152, 253.800],
  ["M9", 268.152, 260.800],
  ["M9", 268.152, 267.800],
  ["M9", 261.672, 253.800],
  ["M9", 261.672, 260.800],
  ["M9", 261.672, 267.800],
  ["M9", 255.192, 253.800],
  ["M9", 255.192, 260.800],
  ["M9", 255.192, 267.800],
  ["M9", 319.992, 3.800],
  ["M9", 319.992, 10.800],
  ["M9", 319.992, 17.800],
  ["M9", 313.512, 3.800],
  ["M9", 313.512, 10.800],
  ["M9", 313.512, 17.800],
  ["M9", 307.032, 3.800],
  ["M9", 307.032, 10.800],
  ["M9", 307.032, 17.800],
  ["M9", 319.992, 53.800],
  ["M9", 319.992, 60.800],
  ["M9", 319.992, 67.800],
  ["M9", 313.512, 53.800],
  ["M9", 313.512, 60.800],
  ["M9", 313.512, 67.800],
  ["M9", 307.032, 53.800],
  ["M9", 307.032, 60.800],
  ["M9", 307.032, 67.800],
  ["M9", 319.992, 103.800],
  ["M9", 319.992, 110.800],
  ["M9", 319.992, 117.800],
  ["M9", 313.512, 103.800],
  ["M9", 313.512, 110.800],
  ["M9", 313.512, 117.800],
  ["M9", 307.032, 103.800],
  ["M9", 307.032, 110.800],
  ["M9", 307.032, 117.800],
  ["M9", 319.992, 153.800],
  ["M9", 319.992, 160.800],
  ["M9", 319.992, 167.800],
  ["M9", 313.512, 153.800],
  ["M9", 313.512, 160.800],
  ["M9", 313.512, 167.800],
  ["M9", 307.032, 153.800],
  ["M9", 307.032, 160.800],
  ["M9", 307.032, 167.800],
  ["M9", 319.992, 203.800],
  ["M9", 319.992, 210.800],
  ["M9", 319.992, 217.800],
  ["M9", 313.512, 203.800],
  ["M9", 313.512, 210.800],
  ["M9", 313.512, 217.800],
  ["M9", 307.032, 203.800],
  ["M9", 307.032, 210.800],
  ["M9", 307.032, 217.800],
  ["M9", 319.992, 253.800],
  ["M9", 319.992, 260.800],
  ["M9", 319.992, 267.800],
  ["M9", 313.512, 253.800],
  ["M9", 313.512, 260.800],
  ["M9", 313.512, 267.800],
  ["M9", 307.032, 253.800],
  ["M9", 307.032, 260.800],
  ["M9", 307.032, 267.800],
  ["M9", 365.352, 3.800],
  ["M9", 365.352, 10.800],
  ["M9", 365.352, 17.800],
  ["M9", 358.872, 3.800],
  ["M9", 358.872, 10.800],
  ["M9", 358.872, 17.800],
  ["M9", 365.352, 53.800],
  ["M9", 365.352, 60.800],
  ["M9", 365.352, 67.800],
  ["M9", 358.872, 53.800],
  ["M9", 358.872, 60.800],
  ["M9", 358.872, 67.800],
  ["M9", 365.352, 103.800],
  ["M9", 365.352, 110.800],
  ["M9", 365.352, 117.800],
  ["M9", 358.872, 103.800],
  ["M9", 358.872, 110.800],
  ["M9", 358.872, 117.800],
  ["M9", 365.352, 153.800],
  ["M9", 365.352, 160.800],
  ["M9", 365.352, 167.800],
  ["M9", 358.872, 153.800],
  ["M9", 358.872, 160.800],
  ["M9", 358.872, 167.800],
  ["M9", 365.352, 203.800],
  ["M9", 365.352, 210.800],
  ["M9", 365.352, 217.800],
  ["M9", 358.872, 203.800],
  ["M9", 358.872, 210.800],
  ["M9", 358.872, 217.800],
  ["M9", 365.352, 253.800],
  ["M9", 365.352, 260.800],
  ["M9", 365.352, 267.800],
  ["M9", 358.872, 253.800],
  ["M9", 358.872, 260.800],
  ["M9", 358.872, 267.800],
  ["M9", 417.192, 3.800],
  ["M9", 417.192, 10.800],
  ["M9", 417.192, 17.800],
  ["M9", 410.712, 3.800],
  ["M9", 410.712, 10.800],
  ["M9", 410.712, 17.800],
  ["M9", 417.192, 53.800],
  ["M9", 417.192, 60.800],
  ["M9", 417.192, 67.800],
  ["M9", 410.712, 53.800],
  ["M9", 410.712, 60.800],
  ["M9", 410.712, 67.800],
  ["M9", 417.192, 103.800],
  ["M9", 417.192, 110.800],
  ["M9", 417.192, 117.800],
  ["M9", 410.712, 103.800],
  ["M9", 410.712, 110.800],
  ["M9", 410.712, 117.800],
  ["M9", 417.192, 153.800],
  ["M9", 417.192, 160.800],
  ["M9", 417.192, 167.800],
  ["M9", 410.712, 153.800],
  ["M9", 410.712, 160.800],
  ["M9", 410.712, 167.800],
  ["M9", 417.192, 203.800],
  ["M9", 417.192, 210.800],
  ["M9", 417.192, 217.800],
  ["M9", 410.712, 203.800],
  ["M9", 410.712, 210.800],
  ["M9", 410.712, 217.800],
  ["M9", 417.192, 253.800],
  ["M9", 417.192, 260.800],
  ["M9", 417.192, 267.800],
  ["M9", 410.712, 253.800],
  ["M9", 410.712, 260.800],
  ["M9", 410.712, 267.800],
  ["M9", 469.032, 3.800],
  ["M9", 469.032, 10.800],
  ["M9", 469.032, 17.800],
  ["M9", 462.552, 3.800],
  ["M9", 462.552, 10.800],
  ["M9", 462.552, 17.800],
  ["M9", 456.072, 3.800],
  ["M9", 456.072, 10.800],
  ["M9", 456.072, 17.800],
  ["M9", 469.032, 53.800],
  ["M9", 469.032, 60.800],
  ["M9", 469.032, 67.800],
  ["M9", 462.552, 53.800],
  ["M9", 462.552, 60.800],
  ["M9", 462.552, 67.800],
  ["M9", 456.072, 53.800],
  ["M9", 456.072, 60.800],
  ["M9", 456.072, 67.800],
  ["M9", 469.032, 103.800],
  ["M9", 469.032, 110.800],
  ["M9", 469.032, 117.800],
  ["M9", 462.552, 103.800],
  ["M9", 462.552, 110.800],
  ["M9", 462.552, 117.800],
  ["M9", 456.072, 103.800],
  ["M9", 456.072, 110.800],
  ["M9", 456.072, 117.800],
  ["M9", 469.032, 153.800],
  ["M9", 469.032, 160.800],
  ["M9", 469.032, 167.800],
  ["M9", 462.552, 153.800],
  ["M9", 462.552, 160.800],
  ["M9", 462.552, 167.800],
  ["M9", 456.072, 153.800],
  ["M9", 456.072, 160.800],
  ["M9", 456.072, 167.800],
  ["M9", 469.032, 203.800],
  ["M9", 469.032, 210.800],
  ["M9", 469.032, 217.800],
  ["M9", 462.552, 203.800],
  ["M9", 462.552, 210.800],
  ["M9", 462.552, 217.800],
  ["M9", 456.072, 203.800],
  ["M9", 456.072, 210.800],
  ["M9", 456.072, 217.800],
  ["M9", 469.032, 253.800],
  ["M9", 469.032, 260.800],
  ["M9", 469.032, 267.800],
  ["M9", 462.552, 253.800],
  ["M9", 462.552, 260.800],
  ["M9", 462.552, 267.800],
  ["M9", 456.072, 253.800],
  ["M9", 456.072, 260.800],
  ["M9", 456.072, 267.800],
  ["M9", 514.392, 3.800],
  ["M9", 514.392, 10.800],
  ["M9", 514.392, 17.800],
  ["M9", 507.912, 3.800],
  ["M9", 507.912, 10.800],
  ["M9", 507.912, 17.800],
  ["M9", 514.392, 53.800],
  ["M9", 514.392, 60.800],
  ["M9", 514.392, 67.800],
  ["M9", 507.912, 53.800],
  ["M9", 507.912, 60.800],
  ["M9", 507.912, 67.800],
  ["M9", 514.392, 103.800],
  ["M9", 514.392, 110.800],
  ["M9", 514.392, 117.800],
  ["M9", 507.912, 103.800],
  ["M9", 507.912, 110.800],
  ["M9", 507.912, 117.800],
  ["M9", 514.392, 153.800],
  ["M9", 514.392, 160.800],
  ["M9", 514.392, 167.800],
  ["M9", 507.912, 153.800],
  ["M9", 507.912, 160.800],
  ["M9", 507.912, 167.800],
  ["M9", 514.392, 203.800],
  ["M9", 514.392, 210.800],
  ["M9", 514.392, 217.800],
  ["M9", 507.912, 203.800],
  ["M9", 507.912, 210.800],
  ["M9", 507.912, 217.800],
  ["M9", 514.392, 253.800],
  ["M9", 514.392, 260.800],
  ["M9", 514.392, 267.800],
  ["M9", 507.912, 253.800],
  ["M9", 507.912, 260.800],
  ["M9", 507.912, 267.800],
]
sources.VSS = [
  ["M9", 44.632, 3.800],
  ["M9", 44.632, 10.800],
  ["M9", 44.632, 17.800],
  ["M9", 38.152, 3.800],
  ["M9", 38.152, 10.800],
  ["M9", 38.152, 17.800],
  ["M9", 31.672, 3.800],
  ["M9", 31.672, 10.800],
  ["M9", 31.672, 17.800],
  ["M9", 44.632, 53.800],
  ["M9", 44.632, 60.800],
  ["M9", 44.632, 67.800],
  ["M9", 38.152, 53.800],
  ["M9", 38.152, 60.800],
  ["M9", 38.152, 67.800],
  ["M9", 31.672, 53.800],
  ["M9", 31.672, 60.800],
  ["M9", 31.672, 67.800],
  ["M9", 44.632, 103.800],
  ["M9", 44.632, 110.800],
  ["M9", 44.632, 117.800],
  ["M9", 38.152, 103.800],
  ["M9", 38.152, 110.800],
  ["M9", 38.152, 117.800],
  ["M9", 31.672, 103.800],
  ["M9", 31.672, 110.800],
  ["M9", 31.672, 117.800],
  ["M9", 44.632, 153.800],
  ["M9", 44.632, 160.800],
  ["M9", 44.632, 167.800],
  ["M9", 38.152, 153.800],
  ["M9", 38.152, 160.800],
  ["M9", 38.152, 167.800],
  ["M9", 31.672, 153.800],
  ["M9", 31.672, 160.800],
  ["M9", 31.672, 167.800],
  ["M9", 44.632, 203.800],
  ["M9", 44.632, 210.800],
  ["M9", 44.632, 217.800],
  ["M9", 38.152, 203.800],
  ["M9", 38.152, 210.800],
  ["M9", 38.152, 217.800],
  ["M9", 31.672, 203.800],
  ["M9", 31.672, 210.800],
  ["M9", 31.672, 217.800],
  ["M9", 44.632, 253.800],
  ["M9", 44.632, 260.800],
  ["M9", 44.632, 267.800],
  ["M9", 38.152, 253.800],
  ["M9", 38.152, 260.800],
  ["M9", 38.152, 267.800],
  ["M9", 31.672, 253.800],
  ["M9", 31.672, 260.800],
  ["M9", 31.672, 267.800],
  ["M9", 89.992, 3.800],
  ["M9", 89.992, 10.800],
  ["M9", 89.992, 17.800],
  ["M9", 83.512, 3.800],
  ["M9", 83.512, 10.800],
  ["M9", 83.512, 17.800],
  ["M9", 89.992, 53.800],
  ["M9", 89.992, 60.800],
  ["M9", 89.992, 67.800],
  ["M9", 83.512, 53.800],
  ["M9", 83.512, 60.800],
  ["M9", 83.512, 67.800],
  ["M9", 89.992, 103.800],
  ["M9", 89.992, 110.800],
  ["M9", 89.992, 117.800],
  ["M9", 83.512, 103.800],
  ["M9", 83.512, 110.800],
  ["M9", 83.512, 117.800],
  ["M9", 89.992, 153.800],
  ["M9", 89.992, 160.800],
  ["M9", 89.992, 167.800],
  ["M9", 83.512, 153.800],
  ["M9", 83.512, 160.800],
  ["M9", 83.512, 167.800],
  ["M9", 89.992, 203.800],
  ["M9", 89.992, 210.800],
  ["M9", 89.992, 217.800],
  ["M9", 83.512, 203.800],
  ["M9", 83.512, 210.800],
  ["M9", 83.512, 217.800],
  ["M9", 89.992, 253.800],
  ["M9", 89.992, 260.800],
  ["M9", 89.992, 267.800],
  ["M9", 83.512, 253.800],
  ["M9", 83.512, 260.800],
  ["M9", 83.512, 267.800],
  ["M9", 141.832, 3.800],
  ["M9", 141.832, 10.800],
  ["M9", 141.832, 17.800],
  ["M9", 135.352, 3.800],
  ["M9", 135.352, 10.800],
  ["M9", 135.352, 17.800],
  ["M9", 141.832, 53.800],
  ["M9", 141.832, 60.800],
  ["M9", 141.832, 67.800],
  ["M9", 135.352, 53.800],
  ["M9", 135.352, 60.800],
  ["M9", 135.352, 67.800],
  ["M9", 141.832, 103.800],
  ["M9", 141.832, 110.800],
  ["M9", 141.832, 117.800],
  ["M9", 135.352, 103.800],
  ["M9", 135.352, 110.800],
  ["M9", 135.352, 117.800],
  ["M9", 141.832, 153.800],
  ["M9", 141.832, 160.800],
  ["M9", 141.832, 167.800],
  ["M9", 135.352, 153.800],
  ["M9", 135.352, 160.800],
  ["M9", 135.352, 167.800],
  ["M9", 141.832, 203.800],
  ["M9", 141.832, 210.800],
  ["M9", 141.832, 217.800],
  ["M9", 135.352, 203.800],
  ["M9", 135.352, 210.800],
  ["M9", 135.352, 217.800],
  ["M9", 141.832, 253.800],
  ["M9", 141.832, 260.800],
  ["M9", 141.832, 267.800],
  ["M9", 135.352, 253.800],
  ["M9", 135.352, 260.800],
  ["M9", 135.352, 267.800],
  ["M9", 193.672, 3.800],
  ["M9", 193.672, 10.800],
  ["M9", 193.672, 17.800],
  ["M9", 187.192, 3.800],
  ["M9", 187.192, 10.800],
  ["M9", 187.192, 17.800],
  ["M9", 180.712, 3.800],
  ["M9", 180.712, 10.800],
  ["M9", 180.712, 17.800],
  ["M9", 193.672, 53.800],
  ["M9", 193.672, 60.800],
  ["M9", 193.672, 67.800],
  ["M9", 187.192, 53.800],
  ["M9", 187.192, 60.800],
  ["M9", 187.192, 67.800],
  ["M9", 180.712, 53.800],
  ["M9", 180.712, 60.800],
  ["M9", 180.712, 67.800],
  ["M9", 193.672, 103.800],
  ["M9", 193.672, 110.800],
  ["M9", 193.672, 117.800],
  ["M9", 187.192, 103.800],
  ["M9", 187.192, 110.800],
  ["M9", 187.192, 117.800],
  ["M9", 180.712, 103.800],
  ["M9", 180.712, 110.800],
  ["M9", 180.712, 117.800],
  ["M9", 193.672, 153.800],
  ["M9", 193.672, 160.800],
  ["M9", 193.672, 167.800],
  ["M9", 187.192, 153.800],
  ["M9", 187.192, 160.800],
  ["M9", 187.192, 167.800],
  ["M9", 180.712, 153.800],
  ["M9", 180.712, 160.800],
  ["M9", 180.712, 167.800],
  ["M9", 193.672, 203.800],
  ["M9", 193.672, 210.800],
  ["M9", 193.672, 217.800],
  ["M9", 187.192, 203.800],
  ["M9", 187.192, 210.800],
  ["M9", 187.192, 217.800],
  ["M9", 180.712, 203.800],
  ["M9", 180.712, 210.800],
  ["M9", 180.712, 217.800],
  ["M9", 193.672, 253.800],
  ["M9", 193.672, 260.800],
  ["M9", 193.672, 267.800],
  ["M9", 187.192, 253.800],
  ["M9", 187.192, 260.800],
  ["M9", 187.192, 267.800],
  ["M9", 180.712, 253.800],
  ["M9", 180.712, 260.800],
  ["M9", 180.712, 267.800],
  ["M9", 239.032, 3.800],
  ["M9", 239.032, 10.800],
  ["M9", 239.032, 17.800],
  ["M9", 232.552, 3.800],
  ["M9", 232.552, 10.800],
  ["M9", 232.552, 17.800],
  ["M9", 239.032, 53.800],
  ["M9", 239.032, 60.800],
  ["M9", 239.032, 67.800],
  ["M9", 232.552, 53.800],
  ["M9", 232.552, 60.800],
  ["M9", 232.552, 67.800],
  ["M9", 239.032, 103.800],
  ["M9", 239.032, 110.800],
  ["M9", 239.032, 117.800],
  ["M9", 232.552, 103.800],
  ["M9", 232.552, 110.800],
  ["M9", 232.552, 117.800],
  ["M9", 239.032, 153.800],
  ["M9", 239.032, 160.800],
  ["M9", 239.032, 167.800],
  ["M9", 232.552, 153.800],
  ["M9", 232.552, 160.800],
  ["M9", 232.552, 167.800],
  ["M9", 239.032, 203.800],
  ["M9", 239.032, 210.800],
  ["M9", 239.032, 217.800],
  ["M9", 232.552, 203.800],
  ["M9", 232.552, 210.800],
  ["M9", 232.552, 217.800],
  ["M9", 239.032, 253.800],
  ["M9", 239.032, 260.800],
  ["M9", 239.032, 267.800],
  ["M9", 232.552, 253.800],
  ["M9", 232.552, 260.800],
  ["M9", 232.552, 267.800],
  ["M9", 290.872, 3.800],
  ["M9", 290.872, 10.800],
  ["M9", 290.872, 17.800],
  ["M9", 284.392, 3.800],
  ["M9", 284.392, 10.800],
  ["M9", 284.392, 17.800],
  ["M9", 290.872, 53.800],
  ["M9", 290.872, 60.800],
  ["M9", 290.872, 67.800],
  ["M9", 284.392, 53.800],
  ["M9", 284.392, 60.800],
  ["M9", 284.392, 67.800],
  ["M9", 290.872, 103.800],
  ["M9", 290.872, 110.800],
  ["M9", 290.872, 117.800],
  ["M9", 284.392, 103.800],
  ["M9", 284.392, 110.800],
  ["M9", 284.392, 117.800],
  ["M9", 290.872, 153.800],
  ["M9", 290.872, 160.800],
  ["M9", 290.872, 167.800],
  ["M9", 284.392, 153.800],
  ["M9", 284.392, 160.800],
  ["M9", 284.392, 167.800],
  ["M9", 290.872, 203.800],
  ["M9", 290.872, 210.800],
  ["M9", 290.872, 217.800],
  ["M9", 284.392, 203.800],
  ["M9", 284.392, 210.800],
  ["M9", 284.392, 217.800],
  ["M9", 290.872, 253.800],
  ["M9", 290.872, 260.800],
  ["M9", 290.872, 267.800],
  ["M9", 284.392, 253.800],
  ["M9", 284.392, 260.800],
  ["M9", 284.392, 267.800],
  ["M9", 342.712, 3.800],
  ["M9", 342.712, 10.800],
  ["M9", 342.712, 17.800],
  ["M9", 336.232, 3.800],
  ["M9", 336.232, 10.800],
  ["M9", 336.232, 17.800],
  ["M9", 329.752, 3.800],
  ["M9", 329.752, 10.800],
  ["M9", 329.752, 17.800],
  ["M9", 342.712, 53.800],
  ["M9", 342.712, 60.800],
  ["M9", 342.712, 67.800],
  ["M9", 336.232, 53.800],
  ["M9", 336.232, 60.800],
  ["M9", 336.232, 67.800],
  ["M9", 329.752, 53.800],
  ["M9", 329.752, 60.800],
  ["M9", 329.752, 67.800],
  ["M9", 342.712, 103.800],
  ["M9", 342.712, 110.800],
  ["M9", 342.712, 117.800],
  ["M9", 336.232, 103.800],
  ["M9", 336.232, 110.800],
  ["M9", 336.232, 117.800],
  ["M9", 329.752, 103.800],
  ["M9", 329.752, 110.800],
  ["M9", 329.752, 117.800],
  ["M9", 342.712, 153.800],
  ["M9", 342.712, 160.800],
  ["M9", 342.712, 167.800],
  ["M9", 336.232, 153.800],
  ["M9", 336.232, 160.800],
  ["M9", 336.232, 167.800],
  ["M9", 329.752, 153.800],
  ["M9", 329.752, 160.800],
  ["M9", 329.752, 167.800],
  ["M9", 342.712, 203.800],
  ["M9", 342.712, 210.800],
  ["M9", 342.712, 217.800],
  ["M9", 336.232, 203.800],
  ["M9", 336.232, 210.800],
  ["M9", 336.232, 217.800],
  ["M9", 329.752, 203.800],
  ["M9", 329.752, 210.800],
  ["M9", 329.752, 217.800],
  ["M9", 342.712, 253.800],
  ["M9", 342.712, 260.800],
  ["M9", 342.712, 267.800],
  ["M9", 336.232, 253.800],
  ["M9", 336.232, 260.800],
  ["M9", 336.232, 267.800],
  ["M9", 329.752, 253.800],
  ["M9", 329.752, 260.800],
  ["M9", 329.752, 267.800],
  ["M9", 394.552, 3.800],
  ["M9", 394.552, 10.800],
  ["M9", 394.552, 17.800],
  ["M9", 388.072, 3.800],
  ["M9", 388.072, 10.800],
  ["M9", 388.072, 17.800],
  ["M9", 381.592, 3.800],
  ["M9", 381.592, 10.800],
  ["M9", 381.592, 17.800],
  ["M9", 394.552, 53.800],
  ["M9", 394.552, 60.800],
  ["M9", 394.552, 67.800],
  ["M9", 388.072, 53.800],
  ["M9", 388.072, 60.800],
  ["M9", 388.072, 67.800],
  ["M9", 381.592, 53.800],
  ["M9", 381.592, 60.800],
  ["M9", 381.592, 67.800],
  ["M9", 394.552, 103.800],
  ["M9", 394.552, 110.800],
  ["M9", 394.552, 117.800],
  ["M9", 388.072, 103.800],
  ["M9", 388.072, 110.800],
  ["M9", 388.072, 117.800],
  ["M9", 381.592, 103.800],
  ["M9", 381.592, 110.800],
  ["M9", 381.592, 117.800],
  ["M9", 394.552, 153.800],
  ["M9", 394.552, 160.800],
  ["M9", 394.552, 167.800],
  ["M9", 388.072, 153.800],
  ["M9", 388.072, 160.800],
  ["M9", 388.072, 167.800],
  ["M9", 381.592, 153.800],
  ["M9", 381.592, 160.800],
  ["M9", 381.592, 167.800],
  ["M9", 394.552, 203.800],
  ["M9", 394.552, 210.800],
  ["M9", 394.552, 217.800],
  ["M9", 388.072, 203.800],
  ["M9", 388.072, 210.800],
  ["M9", 388.072, 217.800],
  ["M9", 381.592, 203.800],
  ["M9", 381.592, 210.800],
  ["M9", 381.592, 217.800],
  ["M9", 394.552, 253.800],
  ["M9", 394.552, 260.800],
  ["M9", 394.552, 267.800],
  ["M9", 388.072, 253.800],
  ["M9", 388.072, 260.800],
  ["M9", 388.072, 267.800],
  ["M9", 381.592, 253.800],
  ["M9", 381.592, 260.800],
  ["M9", 381.592, 267.800],
  ["M9", 439.912, 3.800],
  ["M9", 439.912, 10.800],
  ["M9", 439.912, 17.800],
  ["M9", 433.432, 3.800],
  ["M9", 433.432, 10.800],
  ["M9", 433.432, 17.800],
  ["M9", 439.912, 53.800],
  ["M9", 439.912, 60.800],
  ["M9", 439.912, 67.800],
  ["M9", 433.432, 53.800],
  ["M9", 433.432, 60.800],
  ["M9", 433.432, 67.800],
  ["M9", 439.912, 103.800],
  ["M9", 439.912, 110.800],
  ["M9", 439.912, 117.800],
  ["M9", 433.432, 103.800],
  ["M9", 433.432, 110.800],
  ["M9", 433.432, 117.800],
  ["M9", 439.912, 153.800],
  ["M9", 439.912, 160.800],
  ["M9", 439.912, 167.800],
  ["M9", 433.432, 153.800],
  ["M9", 433.432, 160.800],
  ["M9", 433.432, 167.800],
  ["M9", 439.912, 203.800],
  ["M9", 439.912, 210.800],
  ["M9", 439.912, 217.800],
  ["M9", 433.432, 203.800],
  ["M9", 433.432, 210.800],
  ["M9", 433.432, 217.800],
  ["M9", 439.912, 253.800],
  ["M9", 439.912, 260.800],
  ["M9", 439.912, 267.800],
  ["M9", 433.432, 253.800],
  ["M9", 433.432, 260.800],
  ["M9", 433.432, 267.800],
  ["M9", 491.752, 3.800],
  ["M9", 491.752, 10.800],
  ["M9", 491.752, 17.800],
  ["M9", 485.272, 3.800],
  ["M9", 485.272, 10.800],
  ["M9", 485.272, 17.800],
  ["M9", 491.752, 53.800],
  ["M9", 491.752, 60.800],
  ["M9", 491.752, 67.800],
  ["M9", 485.272, 53.800],
  ["M9", 485.272, 60.800],
  ["M9", 485.272, 67.800],
  ["M9", 491.752, 103.800],
  ["M9", 491.752, 110.800],
  ["M9", 491.752, 117.800],
  ["M9", 485.272, 103.800],
  ["M9", 485.272, 110.800],
  ["M9", 485.272, 117.800],
  ["M9", 491.752, 153.800],
  ["M9", 491.752, 160.800],
  ["M9", 491.752, 167.800],
  ["M9", 485.272, 153.800],
  ["M9", 485.272, 160.800],
  ["M9", 485.272, 167.800],
  ["M9", 491.752, 203.800],
  ["M9", 491.752, 210.800],
  ["M9", 491.752, 217.800],
  ["M9", 485.272, 203.800],
  ["M9", 485.272, 210.800],
  ["M9", 485.272, 217.800],
  ["M9", 491.752, 253.800],
  ["M9", 491.752, 260.800],
  ["M9", 491.752, 267.800],
  ["M9", 485.272, 253.800],
  ["M9", 485.272, 260.800],
  ["M9", 485.272, 267.800],
]
