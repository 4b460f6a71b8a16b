# Dematch partition, release 2.1: the metal-only change on the routed base
# (eco/eco.mk), signed off against the same limits
include = ["signoff/dematch.limits.toml", "signoff/dematch-setup.toml"]
design = "build/eco/designs/dematch.json"

[vars]
layout = "build/eco/dematch"

[files]
synth = "$layout/synth/dematch.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The change reroutes nets on every routing layer of the partition, M1 to M6
# with their vias (scripts/changed_layers.py), so no layer is held. The base
# layers, cells and clock tree are.
[frozen]
start = "build/dematch/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = []
reason = "A metal-only change on the signed-off base: spare cells are rewired, and no cell is added, moved or removed"

# Unit benches that drive one event a cycle into the changed counters, which
# the level's bench reaches only in millions of cycles
[[extra_bench]]
top = "regs_count_tb"
files = ["build/eco/tree/tb/regs_count_tb.sv"]
plusargs = [""]
timescale = "1ns/1ps"
