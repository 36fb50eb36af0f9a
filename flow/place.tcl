# Placement: global from the stitched start, repair, then detailed
source flow/load.tcl
read_db $results/7_spares.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# The flow leaves the test inputs free, so scan_en gets its buffer tree and shift paths their repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# shared tie cells
# Synthesis leaves one tie cell for each constant: the high one holds the reset pins of some
# 17,600 flops without a reset, the low one the memories' test inputs. Placement would fan them
# out through thousands of buffers, so their loads are cut by place into groups of up to the
# fanout limit, each with a tie cell in its middle. Ties into the memories are kept from
# repair, which would otherwise give every memory pin a tie cell of its own.
set block [ord::get_db_block]
set tie_fanout 8
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut [expr {(([llength $loads] + $limit - 1) / $limit / 2) * $limit}]
  concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $limit] [split_loads [lrange $loads $cut end] $limit]
}

set core [$block getCoreArea]
set site_step [expr {round($site_width * [$block getDefUnits])}]
set row_step [expr {round($row_height * [$block getDefUnits])}]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set ties {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { lappend ties $inst }
}
set tie_count 0
foreach tie $ties {
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set nets [list [$output getNet]]
  set buffers {}
  set loads {}
  set held 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[llength [$net getBTerms]] || [$net isDoNotTouch]} {
      set held 1
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        set box [$iterm getBBox]
        lappend loads [list $iterm [$box xCenter] [$box yCenter]]
      }
    }
  }
  if {$held || ([llength $loads] <= $tie_fanout && ![llength $buffers])} continue

  set master [$tie getMaster]
  set pin [[$output getMTerm] getName]
  set prefix tie_[string map {sg13g2_ {}} [$master getName]]
  foreach group [split_loads $loads $tie_fanout] {
    set name ${prefix}_$tie_count
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm $pin] connect $net
    set x 0
    set y 0
    set held 0
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
      if {[[[[lindex $load 0] getInst] getMaster] isBlock]} { set held 1 }
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    $net setDoNotTouch $held
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set last_site [expr {([$core dx] - [$master getWidth]) / $site_step}]
    set x [expr {[$core xMin] + max(0, min(($x - [$core xMin]) / $site_step, $last_site)) * $site_step}]
    set y [expr {[$core yMin] + max(0, min(($y - [$core yMin]) / $row_step, [$core dy] / $row_step - 1)) * $row_step}]
    if {[dict exists $row_orient $y]} { $cell setOrient [dict get $row_orient $y] }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr tie_count
  }
  foreach inst [concat $buffers [list $tie]] {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
puts "tie cells: $tie_count, each for at most $tie_fanout loads"
global_connect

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
