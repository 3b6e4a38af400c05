include = ["signoff/sorapiss_ilf.limits.toml", "signoff/sorapiss_ilf.bumps.toml"]
design = "eco/rev2/design.json"
# The flat layout holds about 230,000 cells. The constraint audit of func at SS took about two hours
# in the route-07 run and ran past the two hours of patience 2 in the route-14 run, so every tool
# gets three times its time.
patience = 3

[files]
synth = "build/eco/rev2/flow/synth/synth.v"
def = "build/eco/rev2/flow/def/6_final.def"
gds = "build/eco/rev2/flow/results/asap7/sorapiss_ilf/base/6_final.gds"

# ECO
# Revision 2 is an ECO on the routed revision 1, whose DEF is the start. CTRL.ALF_GATE is its only
# new register, on an existing clock leaf.
[frozen]
start = "build/eco/rev1/flow/def/6_final.def"
keep = ["ports", "pins", "outline", "clock_tree"]
except = ["u_core_regs.alf_gate*"]
reason = "alf_gate holds CTRL.ALF_GATE, which adds its term to the enable of the lanes' clock gate; the revision adds this one flop on the clock leaf of its nearest neighbour"

# Revision 1's routed layout on route-20 holds 240,932 cells that carry logic, without taps and
# fillers; 1% of them may move.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 2413

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# PORTS
# The budgets of the links, the AXI port and the register port are the locked ones. These cover
# the scan ports in function, the clock and reset drivers, and every port in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer in each domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n", "rst_fabric_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers while the chains shift, so no reset reaches a flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.req_toggle", "u_core_regs.ack_toggle", "core_rst_flag"]
gated_by = ["u_core_to_reg.sync_stage2", "u_reset_echo.sync_stage2", "regs_reset", "u_core_regs.reset_wait"]
reason = "register request and acknowledge toggles, and the core domain's reset state, each through a two-flop synchronizer; the toggle synchronizers are cleared synchronously while either end of the handshake is in reset, by that end's own reset or by the synchronized reset state of the other"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_to_reg.sync_stage2"]
reason = "the register end's view of the core reset state returns to the core domain through a two-flop synchronizer, so that the core end waits until the register end has seen its reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.hold_*", "u_core_regs.ack_rdata*"]
reason = "address, write data and read data are held stable from before the toggle until the acknowledge returns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_wlast"]
reason = "every write is a single 32-byte INCR beat with ID 0, so these AXI fields are fixed by the specification"

[[allow]]
what = "constant_output"
names = ["axi_awaddr", "axi_wdata"]
reason = "writes are 32-byte aligned, so awaddr bits 4:0 are zero, and each 16-bit sample holds its 10-bit value with zeros above, so wdata bits 15:10 of every sample are zero"

[[allow]]
what = "unread_input"
names = ["axi_bid", "reg_addr"]
reason = "every write is issued with ID 0, so the B channel's ID is not needed, and the registers are 32-bit words, so address bits 1:0 are not decoded"

# REGISTERS
[[retimed]]
registers = ["*.u_gradients.grad_negative*"]
reason = "grad_negative holds a copy of the sign bit of grad_value, so the two are equal registers whose loads the layout may serve from either; the equivalence proof of the routed netlist covers them"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# HAND-OFF
# The committed abstract, constraints, timing models and figures equal the ones that make
# handoff-views REV=2 writes from this layout. The abstract and constraints are shared by every
# revision, since none moves a pin.

[[rebuilt]]
committed = "handoff/sorapiss_ilf.lef"
built = "build/handoff/rev2/sorapiss_ilf.lef"

[[rebuilt]]
committed = "flow/sdc/func.sdc"
built = "build/handoff/rev2/sorapiss_ilf_func.sdc"

[[rebuilt]]
committed = "flow/sdc/shift.sdc"
built = "build/handoff/rev2/sorapiss_ilf_shift.sdc"

[[rebuilt]]
committed = "handoff/rev2/sorapiss_ilf_SS.lib.gz"
built = "build/handoff/rev2/sorapiss_ilf_SS.lib.gz"

[[rebuilt]]
committed = "handoff/rev2/sorapiss_ilf_TT.lib.gz"
built = "build/handoff/rev2/sorapiss_ilf_TT.lib.gz"

[[rebuilt]]
committed = "handoff/rev2/sorapiss_ilf_FF.lib.gz"
built = "build/handoff/rev2/sorapiss_ilf_FF.lib.gz"

[[rebuilt]]
committed = "handoff/rev2/clock.rpt"
built = "build/handoff/rev2/clock.rpt"

[[rebuilt]]
committed = "handoff/rev2/utilization.rpt"
built = "build/handoff/rev2/utilization.rpt"

[[rebuilt]]
committed = "handoff/rev2/changes_start.txt"
built = "build/handoff/rev2/changes_start.txt"

[[rebuilt]]
committed = "handoff/rev2/changes_start_added.txt"
built = "build/handoff/rev2/changes_start_added.txt"

[[rebuilt]]
committed = "handoff/rev2/changes_start_moved.txt"
built = "build/handoff/rev2/changes_start_moved.txt"
