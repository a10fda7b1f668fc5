# Cattolica-LCE compression lane, DDR5-7200 grade: mclk at 900 MHz on the
# same layout as the 800 MHz grade
include = ["signoff/lce_900.limits.toml", "signoff/lce_common.toml"]
design = "build/grades/lce_900/design.json"

# The mclk period of the constraints, in ps
[vars]
mclk_period = "1111"

[files]
synth = "build/synth/lce.v"
def = "build/flow/results/asap7/lce/spare/6_final.def"
gds = "build/flow/results/asap7/lce/spare/6_final.gds"
