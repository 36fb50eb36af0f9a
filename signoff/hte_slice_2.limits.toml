# Beppu-HTE slice, version 2.0: the specification's limits
#
# Version 2.0 is the area-recovered derivative of release 1.1: the same
# function bit for bit, ports, pin edges, eight memories, clocks, modes and
# targets, with fewer cells in a smaller outline at the same 53% utilization.

kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 31,000 cells, as the requirements give it.
cells = 31000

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

# the workload at 1,536 bytes a band: 16 bands coded, none empty, no overrun
[[goal]]
figure = "bench_bands_coded"
min = 16

[[goal]]
figure = "bench_bands_empty"
max = 0

[[goal]]
figure = "bench_overruns"
max = 0

# no band of the bench run 'estimate' goes out empty, as in release 1.1
[[goal]]
figure = "bench_estimate_bands_empty"
max = 0

# area: at least 20% less standard-cell area than release 1.1 (2,684,230 um2,
# so at most 0.8 x 2,684,230 = 2,147,384 um2)
[[goal]]
figure = "cell_area_um2"
max = 2147384

# the outline of version 2.0, fixed at its RTL freeze from the first routed pass:
# 2,797.92 x 2,150.82 um = 6,017,822 um2 (1.3:1 at 53% utilization), within the
# 6,320,000 um2 that the area goal gives
[[goal]]
figure = "die_area_um2"
min = 6017700
max = 6017950
