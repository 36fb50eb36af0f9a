# Clock trees, timing repair at both corners, detailed placement
source flow/corners.tcl
read_db $results/8_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Test inputs stay free in the flow, as in placement, so shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# trees
# Liberty's fanout limit of 8 binds the leaves too. The skew bound keeps the tree builder from
# spending skew on data paths, which would move the port registers off the mean arrival.
set cluster_size 8
set max_skew 0.15

# The leaves aim at about three quarters of the clock-path slew limit. Without one they aimed
# at 84 ps at the slow corner and took sg13g2_buf_4 and buf_8; at 0.18 ns they are mostly buf_2,
# and the slowest register clock pin reads 0.095 ns at the typical corner, under sign-off's 0.15.
set clock_slew 0.18
set_max_transition $clock_slew -clock_path [all_clocks]
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
report_cts -out_file $results/reports/cts.rpt

# small branches
# A clock gate or port that drives register or memory clock pins itself has no tree in
# sign-off's view, so its net gets one buffer.
set block [ord::get_db_block]
set sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend sources [[$inst findITerm GCLK] getNet] }
}
foreach port {clk ring_clk} {
  lappend sources [[$block findBTerm $port] getNet]
}
foreach net $sources {
  foreach load [$net getITerms] {
    set cell [[$load getInst] getMaster]
    if {[$cell isBlock] || [string match sg13g2_*df* [$cell getName]]} {
      puts "buffering clock net [$net getName]"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]]
      break
    }
  }
}

# port budgets against the built tree
# The SDC is read again once the tree stands, so each port delay counts from the registers'
# mean clock arrival at every corner.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# repair
# Only the memory inputs get a hold margin, 0.1 ns, which they needed at sign-off on this kit.
repair_timing -setup
source flow/memory_hold.tcl
repair_memory_hold 0.1
detailed_placement
check_placement
global_connect

# reports in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
source flow/timing_report.tcl
report_timing_summary cts
set clock_stage cts
source flow/clock_report.tcl
source flow/area_report.tcl
report_cell_area cts

write_db $results/9_cts.odb
