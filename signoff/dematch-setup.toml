# Modes, ports, macros and crossings of the dematch level, shared by its base and ECO
# configurations

[[mode]]
name = "func"
sdc = ["constraints/dematch/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dematch/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dematch/capture.sdc"]

# Port budgets of the partition, derived from the top's register-to-register paths
# through the channel crossing (constraints/dematch/func.sdc).
[[timing.port]]
name = ["deal_enable", "amp_valid", "amp_first", "amp_abort", "amp_data*", "word_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["word_valid", "word_first", "word_last", "word_error", "word_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# Nothing reads scan_out in func, but it is clocked, so it takes the word outputs' budget
# on core_clk.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port is driven by a BUFx4 and loads 10 fF, as the SDC says
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SRAMs: the kit's views, with the placeholder clock-pin energy taken out of the
# Liberty copies (make sram-views), and our behavioural models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/sram/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/views/sram/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "build/views/sram/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/views/sram/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

# The top's own register files stand in the bench's copy of the top.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, "spare_gate*/SE" = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched after placement. The RTL ties the scan outputs low and leaves the scan inputs unread. The spare flops' clock gates are held open, so that each spare flop loads its tied D as in every cycle of a free-running clock: in function the gate is off and the flop holds what a scan load left, which reaches only the next flop's scan input."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Pins, each into its own reset synchronizer (asynchronous assert, two-flop release)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage_reg[1]"]
modes = ["func"]
reason = "The synchronized core reset also clears the ring node's core-alive synchronizer in the ring domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "In test mode the tester drives the resets and the synchronizers are bypassed. The reset pins are then timed as inputs on scan_clk."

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
