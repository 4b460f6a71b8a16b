# Palatka-PSD top level, release 2.1: the metal-only change on the routed
# base (eco/eco.mk), signed off against the same limits
include = ["signoff/palatka.limits.toml", "signoff/palatka-setup.toml"]
design = "build/eco/designs/palatka.json"

[vars]
layout = "build/eco/palatka"
partition = "build/eco/dematch"

[files]
synth = "$layout/synth/palatka.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# M8 and M9 carry only the grid and keep every shape, as do their vias.
[frozen]
start = "build/palatka/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "A metal-only change on the signed-off base: spare cells are rewired, and no cell is added, moved or removed"

# Unit benches that drive one event a cycle into the changed counters, which
# the level's bench reaches only in millions of cycles
[[extra_bench]]
top = "dealer_count_tb"
files = ["build/eco/tree/tb/dealer_count_tb.sv"]
plusargs = [""]
timescale = "1ns/1ps"

[[extra_bench]]
top = "regs_count_tb"
files = ["build/eco/tree/tb/regs_count_tb.sv"]
plusargs = [""]
timescale = "1ns/1ps"
