# Standard-cell area by kind, from instance names and masters

# Cells that a step adds are told apart by the names that the step gives them. Fill and
# antenna cells are left out; the memories are counted apart.
proc cell_kind {name master} {
  set name [string trimleft $name \\]
  foreach {pattern kind} {
    spare_* spare
    clkbuf* clock clkload* clock
    hold* hold
    rebuffer* repair split* repair fanout* repair load_slew* repair max_cap* repair
    max_length* repair wire* repair clone* repair gate* repair
    input* port output* port
    tie_* tie
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  switch -glob $master {
    sg13g2_sdf* { return scan_flop }
    sg13g2_*df* - sg13g2_dll* { return flop }
    sg13g2_tie* { return tie }
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dly* { return buffer }
  }
  return logic
}

proc report_cell_area {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set kinds {scan_flop flop logic buffer repair clock hold tie port spare}
  foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
  }
  set memory 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set memory [expr {$memory + $size}]
      continue
    }
    if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell] || [string match sg13g2_antenna* $cell]} continue
    set kind [cell_kind [$inst getName] $cell]
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set total 0.0
  set cells 0
  set file [open $::results/reports/${stage}_area.rpt w]
  puts $file [format "%-10s %8s %12s" kind cells area_um2]
  foreach kind $kinds {
    puts $file [format "%-10s %8d %12.0f" $kind $count($kind) $area($kind)]
    set total [expr {$total + $area($kind)}]
    incr cells $count($kind)
  }
  puts $file [format "%-10s %8d %12.0f" total $cells $total]
  puts $file [format "%-10s %8s %12.0f" memories "" $memory]
  puts $file [format "utilization %.1f%% of a core of %.0f um2" [expr {100 * ($total + $memory) / $core_area}] $core_area]
  close $file
  puts [exec cat $::results/reports/${stage}_area.rpt]
}
