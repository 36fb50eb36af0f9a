# hte_rate constraints for synthesis of the unit alone

# clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ports
# Every port meets a flop of the store, a lane, the output or the ring interface, so each side
# takes 30% of the period.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -max 2.6 $inputs
set_input_delay -clock clk -min 0.0 $inputs
set_output_delay -clock clk -max 2.6 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
