# Constraints of one mode on the routed clock tree, for the chip
if {![info exists ::env(MODE)]} {
  error "views: MODE is not set (func or shift)"
}
set mode $::env(MODE)
source flow/corners.tcl
source flow/final_db.tcl
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -map_hpins $results/$design.$mode.sdc
