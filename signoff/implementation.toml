# cut stack: the derived technology LEF with the kit's cell LEFs
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# The extraction rules number layers by routing level, so the kit's own set
# would give Pad the tables of M8. Every corner takes the derived set.
[[corner]]
name = "SS"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# ports without an interface budget: half the period of their clock
[[timing.port]]
name = ["tick_1us", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# core_rst_n gates the readies combinationally, so it gets 200 ps in place of
# half the period, and the reset controller drives it from a register
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]

# scan shift: every port gets half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# AHB to core handshake: levels through two-flop synchronizers each way, the
# held fields qualified by the synchronized request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack", "u_regs.core_busy", "u_xbar.init_active"]
reason = "request, acknowledge, core-busy and core-ready levels of the register handshake, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_word", "u_regs.hold_write", "u_regs.hold_wdata"]
to = ["u_regs.cmd_word", "u_regs.cmd_write", "u_regs.cmd_wdata"]
reason = "held address and data, loaded before the request rises and copied into the core when the synchronized request starts a command"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.read_data"]
reason = "read data held by the core until the request falls, taken on the AHB side when the synchronized acknowledge ends the access"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave serves single transfers, so NONSEQ and SEQ are taken alike and htrans[1] alone tells a transfer from IDLE and BUSY"
