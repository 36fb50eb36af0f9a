# Netlist and abstract of the routed block
source flow/load.tcl
source flow/final_db.tcl

write_verilog -remove_cells {sg13g2_fill_*} $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef
