# Dematch partition, hardened once and placed four times at the top
include = ["signoff/dematch.limits.toml", "signoff/dematch-setup.toml"]
design = "designs/dematch.json"

[vars]
layout = "build/dematch"

[files]
synth = "$layout/synth/dematch.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
