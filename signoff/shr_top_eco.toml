name = "shr_top"
include = ["signoff/shr_top.limits.toml", "signoff/shr_top.common.toml"]
design = "build/eco/shr_top_source/shr_top.json"

# An ECO is made on the routed top of the frozen release, so its netlist is
# proved against a synthesis of rtl/ with the ECO's patch applied.
[files]
synth = "build/eco/shr_top_rtl/synth.v"
def = "build/eco/shr_top/10_eco.def"
gds = "build/eco/shr_top/10_eco.gds"

[frozen]
start = "build/shr_top/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# A fix takes its spares from one island, at most 23 cells with some 80
# pins, and the router may move about as many nets again to make room.
[[goal]]
figure = "nets_rerouted"
max = 150
