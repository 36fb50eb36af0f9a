# Post-route ECO: repair on extracted wires, then an incremental route of what changed
source flow/corners.tcl
source flow/timing_report.tcl
source flow/memory_hold.tcl
source flow/parasitics.tcl
read_db $results/10_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# timing before
extract_corners $results/parasitics/eco_before
report_timing_summary eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_before_electrical.rpt

# hold margin against the spread
# The margin must cover the largest drop of a memory input's hold slack from the global route's
# estimate to extraction, among the pins that hold repair can reach: those within the window of
# the global route's slack. Pins far above it drop more on long wires but end with slack to
# spare. The test inputs stay free here, as they were in that repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set estimated [dict create]
set file [open $results/reports/global_route_memory_hold.rpt]
foreach {line pin slack} [regexp -all -inline -line {^(\S+) (-?\d+\.\d+)$} [read $file]] {
  dict set estimated $pin $slack
}
close $file
set extracted [write_memory_hold fast $results/reports/eco_before_memory_hold.rpt]
set spread 0.0
set spread_pin ""
set counted 0
dict for {pin slack} $extracted {
  if {![dict exists $estimated $pin]} { error "ECO: $pin has no slack at global route" }
  if {[dict get $estimated $pin] >= $eco_spread_window} continue
  incr counted
  set drop [expr {[dict get $estimated $pin] - $slack}]
  if {$drop > $spread} {
    set spread $drop
    set spread_pin $pin
  }
}
set note [format "memory input hold: largest drop from global route to extraction %.3f ns at %s, over %d of %d pins under %.2f ns at global route; ECO margin %.3f ns" \
  $spread $spread_pin $counted [dict size $extracted] $eco_spread_window $eco_hold_margin]
puts $note
set file [open $results/reports/eco_hold_spread.rpt w]
puts $file $note
close $file
if {!$counted || $spread > $eco_hold_margin} {
  error "ECO: the hold margin $eco_hold_margin ns does not cover the measured spread [format %.3f $spread] ns ($counted pins)"
}

# repair
# Every cell's place and master is noted first, so that only the nets of cells that were added,
# resized or moved lose their wires and get routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup

repair_memory_hold $eco_hold_margin
detailed_placement
check_placement

# The clock nets of a moved or resized flop or clock buffer are routed again too, since their
# old wires end where the pins used to be.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
set clock_nets 0
foreach net $touched {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: $changed cells added, resized or moved, [llength $touched] nets routed again, $clock_nets of them clock nets"
global_route -end_incremental

# detailed route and antennas
detailed_route -output_drc $results/reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]
if {$antennas} {
  repair_antennas sg13g2_antennanp
  detailed_placement
  global_connect
  detailed_route -output_drc $results/reports/eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $results/reports/eco_antenna.rpt]} {
    error "ECO: antenna violations remain after repair"
  }
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $results/11_eco.odb
write_def $results/$design.eco.def

# timing after, on a new extraction
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
extract_corners $results/parasitics/eco
report_timing_summary eco
source flow/area_report.tcl
report_cell_area eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/eco_electrical.rpt
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set slacks [write_memory_hold fast $results/reports/eco_memory_hold.rpt]
set worst [tcl::mathfunc::min {*}[dict values $slacks]]
puts [format "memory input hold after the ECO: worst %.3f ns at the fast corner, margin %.3f ns" $worst $eco_hold_margin]
