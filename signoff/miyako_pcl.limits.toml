kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

# the limit is 2% at 1.25 times full-load power, and static drop scales with current,
# so the full-load workload is held to 1.6%
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional and memory test clocks, 125 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "bist"]
period_ns = 16.00
uncertainty_ns = [0.05, 0.5]

# scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# frame stream
[[timing.port]]
name = ["frame_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]

# pulse calls
[[timing.port]]
name = ["call_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# south edge, 7.8 ns each way of the 16.0 ns period
[[timing.port]]
name = ["s_axi_*", "scan_*", "bist_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# every port in shift takes the south edge's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# neighbor drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput
[[goal]]
figure = "bench_well_frames_per_cycle"
min = 1.0

# call latency
[[goal]]
figure = "bench_call_latency_cycles"
max = 12

# outline fixed at RTL freeze: (0.578 mm2 of cells with scan + 1.585 mm2 of macros) / 0.53 at 1.6:1,
# 2,555.52 x 1,598.94 um on the cell grid
[[goal]]
figure = "die_area_um2"
max = 4087000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
