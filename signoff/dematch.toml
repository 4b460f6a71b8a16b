# Dematch partition, hardened once and placed four times at the top
include = ["signoff/dematch.limits.toml", "signoff/dematch-setup.toml"]
design = "designs/dematch.json"

[vars]
layout = "build/dematch"

[files]
synth = "$layout/synth/dematch.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The register block's error counter driven one event a cycle to its bound,
# which the level's bench reaches only in millions of cycles
[[extra_bench]]
top = "regs_count_tb"
files = ["tb/regs_count_tb.sv"]
plusargs = [""]
timescale = "1ns/1ps"
