# Hold slack at every memory input pin but the clocks and the tied ones

proc memory_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [string match *_CLK $name]} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied} { lappend pins [get_pins [$inst getName]/$name] }
    }
  }
  if {![llength $pins]} { error "memory hold: no connected memory input pins" }
  return $pins
}

# Writes one line a pin, its worst hold slack at the corner, and returns them as a dict.
proc write_memory_hold {corner file} {
  set pins [memory_input_pins]
  with_output_to_variable text {
    report_checks -path_delay min -scenes $corner -to $pins -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 3
  }
  set slacks [dict create]
  foreach {line pin slack} [regexp -all -inline -line {^(\S+)(?:\s+\(\S+\))?\s+\S+\s+\S+\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
    dict set slacks $pin $slack
  }
  if {[dict size $slacks] != [llength $pins]} {
    set missing [lmap pin $pins {expr {[dict exists $slacks [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
    error "memory hold: [dict size $slacks] of [llength $pins] pins timed at the $corner corner, none at [lrange $missing 0 9]"
  }
  set out [open $file w]
  dict for {pin slack} $slacks { puts $out "$pin $slack" }
  close $out
  return $slacks
}

# Clock pins of the memories
proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Hold uncertainty of a clock as the constraints set it, read back from the timer
proc clock_hold_uncertainty {clock} {
  set file $::results/reports/constraints_read.sdc
  write_sdc $file
  set in [open $file]
  set text [read $in]
  close $in
  foreach {line value target} [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) (.+)$} $text] {
    if {[string trim [regsub -all {[][{}]|get_clocks} $target ""]] eq $clock} { return $value }
  }
  error "no hold uncertainty for clock $clock in the constraints"
}

# Hold repair with a margin at the memory inputs alone
# The margin goes on the memories' clock pins as hold uncertainty above their clock's own, so
# that repair pads the memory inputs and leaves every other endpoint at the constraints' margin.
proc repair_memory_hold {margin} {
  set pins [memory_clock_pins]
  set uncertainty [dict create]
  foreach pin $pins {
    set value 0.0
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {![dict exists $uncertainty $name]} { dict set uncertainty $name [clock_hold_uncertainty $name] }
      set value [expr {max($value, [dict get $uncertainty $name])}]
    }
    set_clock_uncertainty -hold [expr {$value + $margin}] $pin
  }
  repair_timing -hold
  unset_clock_uncertainty -hold $pins
}
