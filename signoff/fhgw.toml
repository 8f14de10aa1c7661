# Sign-off configuration of the one level, fhgw
include = ["signoff/fhgw.limits.toml", "signoff/fhgw.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/fhgw.v"
odb = "build/flow/final/fhgw.odb"
gds = "build/flow/final/fhgw.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhgw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhgw_shift.sdc"]

# Scan ports in the functional mode, where the chains are idle but timed as
# in shift: half of the core period outside (scan_in[7] and scan_out[7] are
# on pclk and have half of the 8 ns period, which is looser)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Every port in scan shift: half of the 10 ns shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Hand-off views, committed in views/ from make views (flow/views.tcl): the
# abstract, the timing models at SS, TT and FF and the constraints of both
# modes. Every sign-off compares the views that it built with them.
[[rebuilt]]
committed = "views/fhgw.lef"
built = "build/flow/views/fhgw.lef"

[[rebuilt]]
committed = "views/fhgw_*.lib"
built = "build/flow/views/fhgw_*.lib"

[[rebuilt]]
committed = "views/fhgw_*.sdc"
built = "build/flow/views/fhgw_*.sdc"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, at placement"

# Static drop at the timing corner, fed at the bump sites of the integration
# notes. The window is the second symbol of the workload run, whose 24
# transforms run back to back, so it gives the busiest sustained activity.
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
from_ns = 55050
to_ns = 103275

# The upper 28 bits of a weight beat carry no field in either beat format.
# Each is named, since a bus's name stands for every bit: bits 35:0 carry
# the weights and the exponent and are judged.
[[allow]]
what = "unread_input"
names = ["wgt_tdata[36]", "wgt_tdata[37]", "wgt_tdata[38]", "wgt_tdata[39]",
         "wgt_tdata[40]", "wgt_tdata[41]", "wgt_tdata[42]", "wgt_tdata[43]",
         "wgt_tdata[44]", "wgt_tdata[45]", "wgt_tdata[46]", "wgt_tdata[47]",
         "wgt_tdata[48]", "wgt_tdata[49]", "wgt_tdata[50]", "wgt_tdata[51]",
         "wgt_tdata[52]", "wgt_tdata[53]", "wgt_tdata[54]", "wgt_tdata[55]",
         "wgt_tdata[56]", "wgt_tdata[57]", "wgt_tdata[58]", "wgt_tdata[59]",
         "wgt_tdata[60]", "wgt_tdata[61]", "wgt_tdata[62]", "wgt_tdata[63]"]
reason = "wgt_tdata[63:36] are unused in the header and data beats of the weight stream (Interface specification, Weight stream)"

# Clock-domain crossings
# The APB bridge passes each access between pclk and clk with a four-phase
# level handshake. The request and acknowledge are synchronized, and the
# address, write data and read data are held by the sending side until the
# other side has answered, so they are sampled only when stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge_reg", "u_apb_bridge.request_reg"]
reason = "handshake request and acknowledge of the APB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stages[*]_reg"]
reason = "core reset: rst_n is an input asynchronous to clk, sampled by a four-flop synchronizer that asserts and releases the reset on the clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_apb.stages[*]_reg"]
reason = "APB reset: presetn is an input asynchronous to pclk, sampled by a four-flop synchronizer that asserts and releases the reset on the clock"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stages[3]_reg"]
reason = "the synchronized core reset, brought into pclk through the bridge's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write_reg", "u_apb_bridge.held_wdata[*]_reg", "u_apb_bridge.held_address[*]_reg"]
to = ["u_apb_bridge.reg_write_reg", "u_apb_bridge.reg_wdata[*]_reg", "u_apb_bridge.reg_address[*]_reg"]
reason = "held by the pclk side from the request until the acknowledge, and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_data_held[*]_reg", "u_apb_bridge.read_error_held_reg"]
to = ["u_apb_bridge.answer_rdata[*]_reg", "u_apb_bridge.answer_error_reg"]
reason = "held by the clk side until the request falls, and taken in pclk on the synchronized acknowledge"

# Reset bypass in test_mode
[[extra_bench]]
top = "fhgw_mode_tb"
files = ["tb/models/fakeram7_2048x39.v", "tb/models/fakeram7_256x256.v",
         "tb/models/fakeram7_64x256.v", "tests/benches/fhgw_mode_tb.sv"]
plusargs = ["+seed=1"]
