# Insertion delay and spread of the port registers and memory clock pins, per clock and corner
# Latency is the midpoint of early and late arrival of the rising edge, as the port budgets take it.

proc clock_latency {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# port registers
# Registers are found forward from each data input and backward from each output, through
# combinational cells only.
set block [ord::get_db_block]
set skipped_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]]}
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $skipped_ports || [$bterm getSigType] ne "SIGNAL"} continue
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 2000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set input [$iterm isInputSignal]
      if {[$bterm getIoType] eq "INPUT" && $input} {
        if {[is_register $inst]} {
          lappend port_registers [$inst getName]
        } else {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} { lappend pending [$other getNet] }
          }
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          lappend port_registers [$inst getName]
        } else {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal]} { lappend pending [$other getNet] }
          }
        }
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]
set port_register [dict create]
foreach name $port_registers { dict set port_register $name 1 }

# report
# Offsets are from the mean of all the clock's registers at that corner. The caller sets clock_stage.
set report [open $results/reports/${clock_stage}_clocks.rpt w]
puts $report [format "%-9s %-6s %-9s %6s %9s %9s %9s  %s" clock corner group count mean_ns min_ns max_ns pin]
foreach clock {clk ring_clk} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock]} { lappend registers $pin [dict exists $port_register [$inst getName]] }
  }
  set memory_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && $clock in [lmap item [get_property [get_pins [$inst getName]/$name] clocks] {get_name $item}]} {
        lappend memory_pins [get_pins [$inst getName]/$name]
      }
    }
  }
  foreach corner {slow fast} {
    set all {}
    set ports {}
    foreach {pin on_port} $registers {
      set latency [clock_latency $pin $corner]
      if {$latency eq ""} continue
      lappend all $latency
      if {$on_port} { lappend ports $latency }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set rows [list registers $all "" ports $ports ""]
    foreach pin $memory_pins {
      lappend rows memory [list [clock_latency $pin $corner]] [get_full_name $pin]
    }
    foreach {group values name} $rows {
      if {![llength $values]} continue
      puts $report [format "%-9s %-6s %-9s %6d %9.3f %9.3f %9.3f  %s" $clock $corner $group [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] $name]
    }
  }
}
close $report
puts [exec cat $results/reports/${clock_stage}_clocks.rpt]
