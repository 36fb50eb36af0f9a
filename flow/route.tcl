# Global route, antenna repair, detailed route and fill
source flow/corners.tcl
read_db $results/9_cts.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# global route
# Metal2 keeps the most room for detailed routing, which slows down where it is crowded. At
# 0.65 on Metal2 some 1,400 gcell edges overflowed their reduced capacity, at 0.3 eleven did.
# Metal1 holds the rails and the cells' pins, and signals reach it only to enter a pin.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# repair on the global routes
# Hold on extracted wires came out up to 0.08 ns under its value on the global routes, at the
# memories, so their margin here is wider than at the clock tree.
estimate_parasitics -global_routing
source flow/timing_report.tcl
source flow/memory_hold.tcl
report_timing_summary global_route_before_repair
global_route -start_incremental
repair_timing -setup
repair_memory_hold 0.15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary global_route
write_memory_hold fast $results/reports/global_route_memory_hold.rpt
source flow/area_report.tcl
report_cell_area global_route

# Detailed routing does not start on a route that misses setup by more than a small share of
# the period, since the wires it adds only make that worse. Such a run is stopped and mended.
set setup_floor -0.10
lassign [corner_slack slow max] worst
if {$worst < $setup_floor} {
  error "setup misses by [format %.3f $worst] ns at global route, under $setup_floor ns"
}

# antennas
repair_antennas sg13g2_antennanp
detailed_placement
check_placement
global_connect

# detailed route
detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
check_antennas -report_file $results/reports/antenna.rpt

# fill
# Plain fill cells only, because the decap cells' Metal1 breaks the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $results/10_route.odb
write_def $results/$design.route.def

# timing on extracted wires, functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source flow/parasitics.tcl
extract_corners $results/parasitics/route
report_timing_summary route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/route_electrical.rpt
set clock_stage route
source flow/clock_report.tcl
report_cell_area route
