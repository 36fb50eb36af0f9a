# hte_slice constraints, functional mode

# clocks
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 25.0 [get_ports ring_clk]

# test inputs
# Functional mode: resets go through their synchronizers and scan multiplexers pass data.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their data input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hte_slice.common.sdc]

# sample input and coded output
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.9 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_data* smp_valid}]
set_output_delay {*}$outside -max 3.9 [get_ports smp_ready]
set_output_delay {*}$outside -min 0.0 [get_ports smp_ready]
set_input_delay {*}$outside -max 3.5 [get_ports cod_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cod_ready]
set_output_delay {*}$outside -max 3.5 [get_ports {cod_data* cod_valid cod_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {cod_data* cod_valid cod_last}]

# pass-through bus
set_input_delay {*}$outside -max 4.35 [get_ports pt_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$outside -max 4.35 [get_ports pt_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports pt_out_*]

# scan chains 0 to 6 on clk
set_input_delay {*}$outside -max [expr {0.3 * 8.695}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max [expr {0.3 * 8.695}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 10.0 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 10.0 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports ring_out_*]

# scan chain 7 on ring_clk
set_input_delay {*}$outside -max [expr {0.3 * 25.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max [expr {0.3 * 25.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

source [file join [file dirname [info script]] hte_slice.exceptions.sdc]
