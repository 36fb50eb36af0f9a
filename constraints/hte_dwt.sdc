# hte_dwt constraints for synthesis of the unit alone

# clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test input
# Functional mode: the clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

# sample words and store writes
# Both sides are flops of the neighbouring units, so each side takes 30% of the period.
set_input_delay -clock clk -max 2.6 [get_ports {pix_* bank_room* reset_n}]
set_input_delay -clock clk -min 0.0 [get_ports {pix_* bank_room* reset_n}]
set_output_delay -clock clk -max 2.6 [get_ports {write_* level*}]
set_output_delay -clock clk -min 0.0 [get_ports {write_* level*}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
