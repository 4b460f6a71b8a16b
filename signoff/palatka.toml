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

# The dealer's and the register block's error counters driven one event a
# cycle to their bounds, which the level's bench reaches only in millions of
# cycles. The dealer's bench also holds each full flag to bits 15 to 1 of the
# count a cycle earlier.
[[extra_bench]]
top = "dealer_count_tb"
files = ["tb/dealer_count_tb.sv"]
plusargs = [""]
defines = ["DEALER_COUNT_FLAGS"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "regs_count_tb"
files = ["tb/regs_count_tb.sv"]
plusargs = [""]
timescale = "1ns/1ps"
