include = ["signoff/shr_top.limits.toml", "signoff/shr_top.common.toml"]
design = "designs/shr_top.json"

# The top's own layout is that of release 1.1, whose netlist has the 1.1
# function. Release 1.2 is signed off on its ECO (signoff/shr_top_eco.toml).
[files]
synth = "build/shr_top/synth.v"
def = "build/shr_top/9_final.def"
gds = "build/shr_top/9_final.gds"
