# hte_cod constraints for synthesis of the unit alone

# clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test input
set_case_analysis 0 [get_ports test_mode]

# unit ports
# The choice comes from rate control's flops and the buffer data from the capture flops at
# each lane buffer, so each side takes 30% of the period.
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode}]]
set_input_delay -clock clk -max 2.6 $inputs
set_input_delay -clock clk -min 0.0 $inputs
set_output_delay -clock clk -max 2.6 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# block lengths
# length_block selects among a lane's length flops in the lane, so the lane takes half the period.
set_input_delay -clock clk -max 4.35 [get_ports {length_mel* length_magsgn* length_vlc* length_sigprop* length_magref*}]
set_output_delay -clock clk -max 1.0 [get_ports length_block*]

# coded output, with the slice's budget
set_input_delay -clock clk -max 3.5 [get_ports cod_ready]
set_output_delay -clock clk -max 3.5 [get_ports {cod_data* cod_valid cod_last}]
