# Beppu-HTE slice: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size with two lanes, corrected from about 31,000 to the first
# synthesis count of about 138,000 cells; the ceiling is twice that.
cells = 276000

[limits]
ir_drop_pct = 3

[timing]
# crossings and asynchronous inputs: one clk period at most
max_delay_ns = 8.695

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# port budgets, the outside's share of the cycle
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["cod_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# throughput of the sustained workload
[[goal]]
figure = "bench_band_cycles"
max = 2048

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# outline fixed at RTL freeze: 3,088.32 x 2,373.84 um die, 1.3:1, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 7331000
max = 7331400
