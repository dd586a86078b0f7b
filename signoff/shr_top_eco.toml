name = "shr_top"
include = ["signoff/shr_top.limits.toml", "signoff/shr_top.common.toml"]
design = "designs/shr_top.json"

# Release 1.2 is the routed top of release 1.1 with a metal-only ECO, so the
# netlist is proved against a synthesis of rtl/ as it stands.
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

[[goal]]
figure = "nets_rerouted"
