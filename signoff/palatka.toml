# Palatka-PSD top level, with the four dematch partitions as a hardened block
include = "signoff/palatka.limits.toml"
design = "designs/palatka.json"

[vars]
layout = "build/palatka/final.def"

[files]
synth = "build/palatka/synth/palatka.v"
def = "$layout"
gds = "build/palatka/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/palatka/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palatka/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/palatka/capture.sdc"]

# Every port is driven by a BUFx4 and loads 10 fF, as the SDC says
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The partition, hardened and placed four times (signoff/dematch.toml)
[[macro]]
name = "dematch"
lef = "build/dematch/views/dematch.lef"
gds = "build/dematch/final.gds"
lib = { slow = "build/dematch/views/dematch_ss.lib", typical = "build/dematch/views/dematch_tt.lib", fast = "build/dematch/views/dematch_ff.lib" }

# SRAMs: the kit's views, our behavioural models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after placement. The RTL ties the top's scan outputs low and passes the partitions' chains through."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Pins, each into its own reset synchronizer here and in every partition (asynchronous assert, two-flop release)"

[[crossing]]
scheme = "reset"
from = ["u_test_ctrl.u_core_reset_sync.stage_reg[1]"]
modes = ["func"]
reason = "The synchronized core reset also clears the ring node's core-alive synchronizer in the ring domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "In test mode the tester drives the resets and the synchronizers are bypassed. The reset pins are then timed as inputs on scan_clk0."

# ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_line", "u_ring_node.ack"]
reason = "Four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
gated_by = ["u_ring_node.u_request_sync.stage_reg[1]"]
reason = "Held by the ring side from the request until the acknowledge, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_answer_err", "u_ring_node.core_answer_data"]
gated_by = ["u_ring_node.u_ack_sync.stage_reg[1]"]
reason = "Held by the core side from its acknowledge until the next request, and sampled by the ring only after the synchronized acknowledge"

# Bumps on a 50 um grid over the die (x = 25 + 50 i, y = 25 + 50 j), VDD where i + j is
# even and VSS where it is odd. The partitions are fed at their pins.
[power.sources]
VDD = [
    ["M9", 25.0, 25.0], ["M9", 125.0, 25.0], ["M9", 225.0, 25.0], ["M9", 75.0, 75.0],
    ["M9", 175.0, 75.0], ["M9", 275.0, 75.0], ["M9", 25.0, 125.0], ["M9", 125.0, 125.0],
    ["M9", 225.0, 125.0], ["M9", 75.0, 175.0], ["M9", 175.0, 175.0], ["M9", 275.0, 175.0],
]
VSS = [
    ["M9", 75.0, 25.0], ["M9", 175.0, 25.0], ["M9", 275.0, 25.0], ["M9", 25.0, 75.0],
    ["M9", 125.0, 75.0], ["M9", 225.0, 75.0], ["M9", 75.0, 125.0], ["M9", 175.0, 125.0],
    ["M9", 275.0, 125.0], ["M9", 25.0, 175.0], ["M9", 125.0, 175.0], ["M9", 225.0, 175.0],
]
