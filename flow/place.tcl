# Placement: global from the stitched start, repair, then detailed
source flow/load.tcl
read_db $results/7_spares.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# The flow leaves the test inputs free, so scan_en gets its buffer tree and shift paths their repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# supplies of every cell, the new buffers included
global_connect
check_power_grid -net VDD -error_file $results/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $results/reports/grid_vss.rpt

# reports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $results/reports/place_paths.rpt
report_worst_slack -max -digits 3 > $results/reports/place_slack.rpt
report_tns -digits 3 >> $results/reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $results/reports/place_slack.rpt
report_design_area >> $results/reports/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.rpt

source flow/area_report.tcl
report_cell_area place

write_db $results/8_place.odb
write_def $results/$design.place.def
write_verilog $results/$design.place.v
