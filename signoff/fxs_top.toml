include = "signoff/fxs_top.limits.toml"
design = "design.json"

# the gate-level activity build of a level at full size outlasts the default time-outs when
# the machine is shared
patience = 3

[files]
synth = "build/fxs_top/synth.v"
def = "build/fxs_top/final.def"
gds = "build/fxs_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxs_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fxs_top.sdc"]
vars = { SDC_MODE = "shift" }

# the tester drives the test ports a fifth of the period from the edge while it shifts. in
# functional use the chains are not read, and the scan ports keep a twentieth of the
# period outside. the other ports have no outside budget in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[macro]]
name = "fxs_group"
lef = "build/fxs_group/views/fxs_group.lef"
gds = "build/fxs_group/final.gds"
lib = { slow = "build/fxs_group/views/fxs_group_slow.lib", typical = "build/fxs_group/views/fxs_group_typical.lib", fast = "build/fxs_group/views/fxs_group_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, the chains are stitched after global placement, and the clock gates that synthesis infers get test_mode as their test enable"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_group0", "u_group1", "u_group2", "u_group3"]
modes = ["func"]
reason = "the partitions take the output of rst_n's clk synchronizer, which asserts through its clear and releases on clk, and each registers it once at its pin before its reset tree, so an assertion that lands near an edge is taken a cycle later"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted through the clear of a two-flop synchronizer in each clock domain that it affects and released on that clock. rst_n's clk synchronizer clears both flops and its output is registered in the spine and at each partition's pin; the other three clear their first flop only, so that their outputs assert at an edge too"

# apb bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.apb_request*"]
reason = "request level of the APB handshake, from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.clk_ack*"]
reason = "acknowledge level of the APB handshake, from clk into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write*", "u_apb_bridge.hold_addr*", "u_apb_bridge.hold_wdata*"]
reason = "access words held in pclk, loaded in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.clk_error*", "u_apb_bridge.clk_rdata*"]
reason = "response words held in clk, loaded in pclk only once the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["pcs_ready[2]", "pcs_ready[3]", "pcs_ready[6]", "pcs_ready[7]", "pcs_ready[10]", "pcs_ready[11]", "pcs_ready[14]", "pcs_ready[15]"]
reason = "with two instances per group, streams 2 and 3 of each group present the error control block and ignore their ready (the interface specification, section PCS streams)"

# power is taken from the workload with pclk at the 10 ns that mode func signs off, over its
# 4,000-cycle figure window, which the bench brackets with FIGURE lines
[power]
workload = "test=workload +pclk_ns=10"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
