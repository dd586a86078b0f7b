include = ["signoff/shr_top.limits.toml", "signoff/shr_top.common.toml"]
design = "designs/shr_top.json"

[files]
synth = "build/shr_top/synth.v"
def = "build/shr_top/9_final.def"
gds = "build/shr_top/9_final.gds"

# POWER
# The workload's power for the block, 10% under release 1.3's 314.0 mW.
[[goal]]
figure = "power_mw"
max = 282.6
