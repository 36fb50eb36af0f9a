# hte_ring constraints for synthesis of the unit alone

# clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ring ports, with the slice's budget
set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_in_data ring_in_frame}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {ring_out_data ring_out_frame}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out_data ring_out_frame}]

# clk-side ports
# The events come from flops of the neighbouring units and cfg_* feeds u_smp, so each side
# takes 30% of the clk period.
set_input_delay -clock clk -max 2.6 [get_ports {event_band event_band_info* event_overrun event_drop}]
set_input_delay -clock clk -min 0.0 [get_ports {event_band event_band_info* event_overrun event_drop}]
set_output_delay -clock clk -max 2.6 [get_ports {cfg_*}]
set_output_delay -clock clk -min 0.0 [get_ports {cfg_*}]

# synchronized resets
# Both resets come from reset synchronizers on their own clock, so they are timed like data.
set_input_delay -clock clk -max 2.6 [get_ports clk_reset_n]
set_input_delay -clock clk -min 0.0 [get_ports clk_reset_n]
set_input_delay -clock ring_clk -max 7.5 [get_ports ring_reset_n]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_reset_n]

# crossings
# Holding registers change only under a synchronized request, so every path between the two
# clocks is bounded to one clk period and its hold is not checked, as in the slice.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
