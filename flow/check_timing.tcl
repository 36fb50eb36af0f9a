# Own timing checks of a layout: the forward packers' loop, and hold at the memories' inputs
source flow/corners.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$results/11_eco.odb"}]
read_db $layout
source $platform/setRC.tcl

# A routed layout is extracted, a placed one estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  source flow/parasitics.tcl
  extract_corners $results/parasitics/check
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set failures 0
set report [open $results/reports/check_timing.rpt w]
proc note {text} {
  puts $::report $text
  puts $text
}
note "layout $layout ([expr {$routed ? "extracted" : "estimated"}])"

# packer loop
# Every path that starts and ends on a forward packer's registers (MagSgn, then SigProp) counts;
# none is left out by an exception, so a path that an exception hid would show as a missing path.
set packer [expr {[info exists ::env(PACKER)] ? $::env(PACKER) : "u_lane?*?.u_coder.u_forward.*"}]
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $packer $name] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend registers [get_cells [$inst getName]]
  }
}
if {![llength $registers]} {
  note "FAIL  packer loop: no registers match $packer"
  incr failures
} else {
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -from $registers -to $registers -format end -digits 3
  }
  if {[regexp -line {\s(-?\d+\.\d+) \((MET|VIOLATED)\)$} $text -> slack]} {
    note "[expr {$slack >= 0 ? "PASS" : "FAIL"}]  packer loop: worst setup slack $slack ns at the slow corner over [llength $registers] registers"
    if {$slack < 0} { incr failures }
    report_checks -path_delay max -scenes slow -from $registers -to $registers -format full_clock_expanded \
      -digits 3 >> $results/reports/check_timing_paths.rpt
  } else {
    note "FAIL  packer loop: no timed path between the [llength $registers] registers"
    incr failures
  }
}

# memory inputs
# Hold at every untied memory input but the clocks, at each corner. At the fast corner no pin may
# end inside the ECO's hold margin.
source flow/memory_hold.tcl
foreach {corner floor} [list slow 0.0 fast $eco_hold_margin] {
  if {[catch {write_memory_hold $corner $results/reports/check_memory_hold_$corner.rpt} slacks]} {
    note "FAIL  memory inputs: $slacks"
    incr failures
    continue
  }
  set worst ""
  dict for {pin slack} $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set verdict [expr {$worst >= $floor ? "PASS" : "FAIL"}]
  note "$verdict  memory inputs: worst hold slack $worst ns at the $corner corner, at $worst_pin, over [dict size $slacks] pins (floor $floor ns)"
  if {$verdict eq "FAIL"} { incr failures }
}

close $report
if {$failures} {
  puts "$failures failed"
  exit 1
}
