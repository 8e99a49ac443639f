include = "signoff/scdma_chan.limits.toml"
design = "build/eco3/scdma_chan.json"

# release 1.5: the partition of release 1.4, unchanged, beside the patched top; its RTL is that of
# release 1.4, which the release's patch leaves alone

[files]
synth = "build/eco2/chan/synth/scdma_chan.v"
def = "build/eco2/chan/6_final.def"
gds = "build/eco2/chan/6_final.gds"

# The partition is release 1.4's build itself, so its final DEF is the start that [frozen] would
# name, and the sign-off command takes no start that equals the final layout. The start is
# therefore release 1.4's final netlist, which serves the kinds that a netlist holds, and the DEF
# is held to release 1.4's by its checksum (make eco3-chan-unchanged) and every GDS layer by make
# eco3-masks.
[frozen]
start = "build/eco2/chan/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

# power on the workload no more than the goal of releases 1.3 and 1.4; the same cells, so the same
# cell area
[[goal]]
figure = "power_mw"
max = 31.0

[[goal]]
figure = "cell_area_um2"
min = 4337.94
max = 4337.95

[[mode]]
name = "func"
sdc = ["constraints/scdma_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scdma_chan.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# port budgets, revised once from flat timing: the worst outside part in the eight contexts at SS and
# FF with a margin of 30 ps; the first entry of each mode holds for every port, and the named ones
# tighten it to each port's own budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.000, 0.295]
output_ns = [-0.010, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["chip_valid"]
modes = ["func"]
input_ns = [-0.005, 0.390]

[[timing.port]]
name = ["chip_i*"]
modes = ["func"]
input_ns = [-0.005, 0.505]

[[timing.port]]
name = ["chip_q*"]
modes = ["func"]
input_ns = [-0.005, 0.455]

[[timing.port]]
name = ["frame_start"]
modes = ["func"]
input_ns = [-0.005, 0.295]

[[timing.port]]
name = ["frame_number*"]
modes = ["func"]
input_ns = [-0.005, 0.475]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.005, 0.435]

[[timing.port]]
name = ["reg_write"]
modes = ["func"]
input_ns = [-0.005, 0.390]

[[timing.port]]
name = ["reg_read"]
modes = ["func"]
input_ns = [-0.005, 0.330]

[[timing.port]]
name = ["reg_addr*"]
modes = ["func"]
input_ns = [-0.005, 0.395]

[[timing.port]]
name = ["reg_wdata*"]
modes = ["func"]
input_ns = [-0.010, 0.385]

[[timing.port]]
name = ["reg_rdata*"]
modes = ["func"]
output_ns = [-0.010, 0.395]

[[timing.port]]
name = ["dec_ready"]
modes = ["func"]
input_ns = [0.000, 0.455]

[[timing.port]]
name = ["dec_valid"]
modes = ["func"]
output_ns = [-0.015, 0.620]

[[timing.port]]
name = ["dec_data*"]
modes = ["func"]
output_ns = [-0.030, 0.490]

[[timing.port]]
name = ["dec_last"]
modes = ["func"]
output_ns = [-0.015, 0.410]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.000, 0.700]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.040, 0.550]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.000, 0.295]
output_ns = [-0.010, 0.395]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["chip_valid"]
modes = ["shift"]
input_ns = [-0.005, 0.390]

[[timing.port]]
name = ["chip_i*"]
modes = ["shift"]
input_ns = [-0.005, 0.505]

[[timing.port]]
name = ["chip_q*"]
modes = ["shift"]
input_ns = [-0.005, 0.455]

[[timing.port]]
name = ["frame_start"]
modes = ["shift"]
input_ns = [-0.005, 0.295]

[[timing.port]]
name = ["frame_number*"]
modes = ["shift"]
input_ns = [-0.005, 0.475]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [-0.005, 0.435]

[[timing.port]]
name = ["reg_write"]
modes = ["shift"]
input_ns = [-0.005, 0.390]

[[timing.port]]
name = ["reg_read"]
modes = ["shift"]
input_ns = [-0.005, 0.330]

[[timing.port]]
name = ["reg_addr*"]
modes = ["shift"]
input_ns = [-0.005, 0.395]

[[timing.port]]
name = ["reg_wdata*"]
modes = ["shift"]
input_ns = [-0.010, 0.385]

[[timing.port]]
name = ["reg_rdata*"]
modes = ["shift"]
output_ns = [-0.010, 0.395]

[[timing.port]]
name = ["dec_ready"]
modes = ["shift"]
input_ns = [0.000, 0.455]

[[timing.port]]
name = ["dec_valid"]
modes = ["shift"]
output_ns = [-0.015, 0.620]

[[timing.port]]
name = ["dec_data*"]
modes = ["shift"]
output_ns = [-0.030, 0.490]

[[timing.port]]
name = ["dec_last"]
modes = ["shift"]
output_ns = [-0.015, 0.410]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.000, 7.000]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.040, 3.450]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.025, 3.500]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[15]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
  "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "FRAME_CONFIG has no field in bits 11, 15 and 31 to 24, and it is the only writable channel register"
