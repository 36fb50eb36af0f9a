# Asynchronous resets and clock-domain crossings of hte_slice

# resets
# Both resets assert asynchronously and release through two-stage synchronizers, so only their
# propagation is bounded, to one clk period, and their hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core clocks
# The configuration and status words cross between ring_clk and clk in holding registers that
# change only under a synchronized request and acknowledge, so every path between the two clocks
# is bounded to one clk period and its hold is not checked.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
