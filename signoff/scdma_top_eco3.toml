include = "signoff/scdma_top.limits.toml"
design = "build/eco3/scdma_top.json"

# release 1.5: the register bridge reset by the hresetn pin itself, with its transfer and request
# stopped by the pin, made on release 1.4's routed top with release 1.3's spare cells and new
# wires alone, with the partition of release 1.4
[vars]
top = "build/eco3/top"
chan = "build/eco2/chan"
handoff = "build/eco2/handoff/scdma_chan"

[files]
synth = "$top/synth/scdma_top.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

# a metal-only change: release 1.4's cells in their places, fill included, and its outline, ports
# and pins; the wires and vias of M5 and above as they were
[frozen]
start = "build/eco2/top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.5 joins spare cells of release 1.3 by new wires on M2 to M4 alone, so the base layers and the masks from V4 up are kept"

# power on the workload no more than the goal of releases 1.3 and 1.4; the same cells, so the same
# cell area
[[goal]]
figure = "power_mw"
max = 254.0

[[goal]]
figure = "cell_area_um2"
min = 2059.59
max = 2059.61

[[mode]]
name = "func"
sdc = ["constraints/scdma_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scdma_top.shift.sdc"]

# every port's driver and load, as the constraints set them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports, idle in the functional mode with a small budget, and with a third of the period in shift
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# the fabric reset releases with the pin on an hclk edge, as the AHB-Lite inputs do
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.0]

# in shift the functional ports keep their functional budgets, though they carry nothing then
[[timing.port]]
name = ["chip_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["frame_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["mac_ready"]
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["mac_*"]
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hreadyout", "hrdata", "hresp"]
modes = ["shift"]
output_ns = [0.0, 1.2]

# the hardened partition, placed eight times, with its hand-off views, which the top reads too
[[macro]]
name = "scdma_chan"
lef = "$handoff/scdma_chan.lef"
gds = "$handoff/scdma_chan.gds"
lib = { slow = "$handoff/scdma_chan_ss.lib", typical = "$handoff/scdma_chan_tt.lib", fast = "$handoff/scdma_chan_ff.lib" }

# the SRAMs inside it, with models of their own because the kit's don't match their pins
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# bridge handshake, each bit into a two-flop synchronizer of the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.bridge_request*"]
to = ["u_bridge_core.u_request_sync.stage1*"]
reason = "four-phase request from the fabric side, held high until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.bridge_ack*"]
to = ["u_bridge_fabric.u_ack_sync.stage1*"]
reason = "four-phase acknowledge from the core side, held high until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.core_ready*"]
to = ["u_bridge_fabric.u_ready_sync.stage1*"]
reason = "core-in-reset flag, low from the core reset until the request is seen low"

# bridge data, held stable by the handshake and taken behind the synchronizers above
[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.bridge_global*", "u_bridge_fabric.bridge_addr*", "u_bridge_fabric.bridge_write*",
  "u_bridge_fabric.bridge_wdata*"]
to = ["u_bridge_core.request_global*", "u_bridge_core.request_addr*", "u_bridge_core.request_write*",
  "u_bridge_core.request_wdata*"]
reason = "address and write data, held while the request is high and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.bridge_rdata*"]
to = ["u_bridge_fabric.hrdata*"]
reason = "read data, held from the acknowledge until the request falls and taken by the fabric side on the synchronized acknowledge"

# the core reset, asserted asynchronously into its reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside pin, asynchronous to both clocks"

# AHB-Lite fields that the bridge does not use
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "burst type, protection and the sequential flag of htrans carry nothing the register bridge needs"

# scan flops, enable and chains come with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"
