# Palatka-PSD top level, with the four dematch partitions as a hardened block
include = ["signoff/palatka.limits.toml", "signoff/palatka-setup.toml"]
design = "designs/palatka.json"

[vars]
layout = "build/palatka"
partition = "build/dematch"

[files]
synth = "$layout/synth/palatka.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
