# hte_slice constraints, scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# test inputs
# Shift mode: resets bypass their synchronizers and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hte_slice.common.sdc]

# clk ports and chains 0 to 6
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {smp_data* smp_valid cod_ready pt_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {smp_ready cod_data* cod_valid cod_last pt_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 12.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 12.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# ring ports and chain 7
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$outside -max 12.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 12.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

source [file join [file dirname [info script]] hte_slice.exceptions.sdc]
