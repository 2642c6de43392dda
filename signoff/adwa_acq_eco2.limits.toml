# Adwa-ACQ acquisition engine after its second functional ECO: the same limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size, corrected after the first synthesis at 16 slots (about 59,500 cells; the first estimate was 31,000)
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode
[[timing.clock]]
name = ["compute_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["compute_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# North edge, compute clock
[[timing.port]]
name = ["replay_*", "replica_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# South edge, compute clock
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

# South edge, fabric clock
[[timing.port]]
name = ["reg_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# West to east capture write path, fabric clock
[[timing.port]]
name = ["capture_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_bin_cycles"
max = 26000

[[goal]]
figure = "bench_max_transform_cycles"
max = 11600

[[goal]]
figure = "bench_max_handoff_cycles"
max = 6

# Outline at RTL freeze: 2,444.64 x 1,648.08 um, from 54% starting utilization at 1.5 to 1
[[goal]]
figure = "die_area_um2"
max = 4029000
