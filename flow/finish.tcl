# Hand-off views of the routed block: netlist, constraints and abstract
source flow/corners.tcl
read_db $results/10_route.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_verilog -remove_cells {sg13g2_fill_*} $results/$design.v
write_sdc -map_hpins $results/$design.sdc
write_abstract_lef -bloat_occupied_layers $results/$design.lef
