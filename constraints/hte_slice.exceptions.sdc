# Asynchronous resets and clock-domain crossings of hte_slice

# resets
# Both resets assert asynchronously and release through two-stage synchronizers, so only their
# propagation is bounded, to one clk period.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset may assert at any time, so its hold is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core clocks
# The configuration and status words cross in holding registers that change only under a
# synchronized request and acknowledge, so paths from clk to ring_clk are bounded to one clk period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks have no fixed phase, so hold from clk to ring_clk is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same handshake bounds the paths from ring_clk to clk to one clk period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no fixed phase, so hold from ring_clk to clk is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
