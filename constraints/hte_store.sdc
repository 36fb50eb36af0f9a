# hte_store constraints for synthesis of the unit alone

# clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test input
set_case_analysis 0 [get_ports test_mode]

# unit ports
# Every port meets a flop of the lifting, the sample input, rate control or a lane,
# so each side takes 30% of the period.
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode}]]
set_input_delay -clock clk -max 2.6 $inputs
set_input_delay -clock clk -min 0.0 $inputs
set_output_delay -clock clk -max 2.6 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 [all_outputs]
