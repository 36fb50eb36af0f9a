# Liberty and parasitics of the routed block at one corner, in a session of its own
# With both corners loaded the fast view would take the slow corner's clock-to-output, which hides
# hold misses at the top. The SDC is a copy without set_driving_cell, which would add the port
# driver's delay to every arc.
foreach name {CORNER VIEW_SDC} {
  if {![info exists ::env($name)]} { error "views: $name is not set" }
}
set corner $::env(CORNER)
set corners [list $corner]
source flow/corners.tcl
source flow/final_db.tcl
source $platform/setRC.tcl

# parasitics
# The kit has one nominal rule set, so the corner's SPEF is that extraction with the corner's
# capacitance scale, written in the corner's own session. The Liberty is timed on it.
source flow/parasitics.tcl
extract_corners $results/parasitics/view_$corner
file copy -force $results/parasitics/view_$corner/$corner.spef $results/${design}_$corner.spef

# timing model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
