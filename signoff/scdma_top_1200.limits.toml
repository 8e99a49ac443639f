kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = ["chip_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["frame_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["mac_ready"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hreadyout", "hrdata", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.2]

[[goal]]
figure = "bench_frame_latency_cycles"
max = 25000

[[goal]]
figure = "despread_lane_cycles"
value = "bench_despread_cycles * bench_lanes"
max = 267387

# outline of release 1.0, kept by the 1200 MHz grade: two rows of four partitions, channels of at most 12 um, the band between
[[goal]]
figure = "die_area_um2"
max = 151000
