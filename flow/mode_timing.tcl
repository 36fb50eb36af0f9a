# Timing of a routed layout in one mode, on extracted wires, at both corners
source flow/corners.tcl
source flow/timing_report.tcl
source flow/parasitics.tcl
set mode $::env(MODE)
read_db $::env(LAYOUT)
source $platform/setRC.tcl
extract_corners $results/parasitics/$::env(TAG)_$mode
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

set stage $::env(TAG)_$mode
report_timing_summary $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${stage}_electrical.rpt
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $results/reports/${stage}_paths.rpt
  }
}
