# Cattolica-LCE compression lane, 800 MHz grade
include = ["signoff/lce.limits.toml", "signoff/lce_common.toml"]
design = "design.json"

# The mclk period of the constraints, in ps
[vars]
mclk_period = "1250"

[files]
synth = "build/synth/lce.v"
def = "build/flow/results/asap7/lce/spare/6_final.def"
gds = "build/flow/results/asap7/lce/spare/6_final.gds"
