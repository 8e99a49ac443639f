include = "signoff/scdma_chan.limits.toml"
design = "designs/scdma_chan.json"

[files]
synth = "build/chan/synth/scdma_chan.v"
def = "build/chan/6_final.def"
gds = "build/chan/6_final.gds"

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

# first port budgets: 70 percent of the period outside the partition, revised once from flat timing
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["chip_*", "frame_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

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
