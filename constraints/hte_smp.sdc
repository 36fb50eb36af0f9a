# hte_smp constraints for synthesis of the unit alone

# clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# sample stream, with the slice's port budget
set_input_delay -clock clk -max 3.9 [get_ports {smp_data* smp_valid}]
set_input_delay -clock clk -min 0.0 [get_ports {smp_data* smp_valid}]
set_output_delay -clock clk -max 3.9 [get_ports smp_ready]
set_output_delay -clock clk -min 0.0 [get_ports smp_ready]

# unit ports
# The configuration, half_free and the reset come from flops of other units, and every
# other output meets a flop of the lifting or the store, so each side takes 30% of the period.
set_input_delay -clock clk -max 2.6 [get_ports {cfg_* half_free* reset_n}]
set_input_delay -clock clk -min 0.0 [get_ports {cfg_* half_free* reset_n}]
set unit_outputs [delete_from_list [all_outputs] [get_ports smp_ready]]
set_output_delay -clock clk -max 2.6 $unit_outputs
set_output_delay -clock clk -min 0.0 $unit_outputs

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.020 [all_outputs]
