# Liberty view of the routed block at one corner, in a session of its own
# With both corners loaded the fast view would take the slow corner's clock-to-output, which hides
# hold misses at the top. The SDC is a copy without set_driving_cell, which would add the port
# driver's delay to every arc.
set corners [list $::env(CORNER)]
source flow/corners.tcl
read_db $results/10_route.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$::env(CORNER) $results/${design}_$::env(CORNER).lib
