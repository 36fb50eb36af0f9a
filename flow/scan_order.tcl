# Scan chain order of the final database, traced from each scan input to its scan output
if {![info exists ::env(STITCH_LOG)]} {
  error "scan order: STITCH_LOG is not set"
}
source flow/load.tcl
source flow/final_db.tcl
set block [ord::get_db_block]

# stitched lengths
set file [open $::env(STITCH_LOG)]
set stitched [dict create]
foreach line [split [read $file] \n] {
  if {![string match "chain *" $line]} continue
  if {![regexp {^chain (\d+): (\d+) flops$} $line -> chain length]} {
    error "scan order: cannot read '$line' in $::env(STITCH_LOG)"
  }
  dict set stitched $chain $length
}
close $file
if {![dict size $stitched]} {
  error "scan order: $::env(STITCH_LOG) has no chain lengths"
}

# cells
# Repair puts buffers, delay cells and inverters on the scan nets, so the trace passes through
# them and counts the inversions.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { return buffer }
  if {[string match sg13g2_inv_* $master]} { return inverter }
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { return flop }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# scan inputs and scan outputs reached from a net: {flop|port object inverted}
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
      flop {
        if {$pin eq "SCD"} { lappend found [list flop $inst $inverted] }
      }
      buffer - inverter {
        set next [output_net $inst]
        if {$next eq "NULL"} continue
        set flip [expr {[cell_kind $inst] eq "inverter"}]
        lappend found {*}[scan_loads $next [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# clock port of a flop
# The clock pin is traced back through buffers, inverters and clock gates; an empty result means
# that no port drives it.
array set clock_of_net {}
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  set path {}
  set port ""
  while {$net ne "NULL" && [$net getId] ni $path} {
    if {[info exists clock_of_net([$net getId])]} {
      set port $clock_of_net([$net getId])
      break
    }
    lappend path [$net getId]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} break
    set next NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    set net $next
  }
  foreach id $path { set clock_of_net($id) $port }
  return $port
}

proc flop_name {inst} {
  string map {\\ {}} [$inst getName]
}

# chains
set chains [dict create]
set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "scan order: [$bterm getName] is not connected" }
  set flops {}
  set clock ""
  set inverted 0
  set where [$bterm getName]
  while 1 {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] == 0} {
      error "scan order: chain $chain stops after [llength $flops] flops, at $where, which reaches no scan input or scan output"
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "port" ? [[lindex $load 1] getName] : [flop_name [lindex $load 1]]}}]
      error "scan order: chain $chain branches after $where, to [join $names {, }]"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} break
    set name [flop_name $object]
    if {[dict exists $on_chain $name]} {
      error "scan order: chain $chain reaches $name again, which is flop [dict get $on_chain $name]"
    }
    dict set on_chain $name "[expr {[llength $flops] + 1}] of chain $chain"
    set flop_clock [clock_port [$object findITerm CLK]]
    if {$flop_clock eq ""} {
      error "scan order: $name on chain $chain has no clock from a port"
    }
    if {$clock eq ""} {
      set clock $flop_clock
    } elseif {$flop_clock ne $clock} {
      error "scan order: chain $chain mixes clocks, $name is on $flop_clock and the flops before it on $clock"
    }
    lappend flops [list $name $inverted]
    set where $name
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan order: chain $chain stops at $name, whose Q is not connected"
    }
  }
  set output [$object getName]
  if {$output ne "scan_out\[$chain\]"} {
    error "scan order: chain $chain runs from [$bterm getName] to $output"
  }
  dict set chains $chain [dict create input [$bterm getName] output $output clock $clock flops $flops inverted $inverted]
}
if {![dict size $chains]} {
  error "scan order: the block has no scan_in ports"
}

# against the stitch log
set chain_numbers [lsort -integer [dict keys $chains]]
if {$chain_numbers ne [lsort -integer [dict keys $stitched]]} {
  error "scan order: the block has chains $chain_numbers, the stitch log [lsort -integer [dict keys $stitched]]"
}
foreach chain $chain_numbers {
  set length [llength [dict get $chains $chain flops]]
  if {$length != [dict get $stitched $chain]} {
    error "scan order: chain $chain has $length flops, the stitch log [dict get $stitched $chain]"
  }
}

# flops on no chain
# A scan flop that a clock port drives must be on a chain; an unclocked one is counted apart.
set spares 0
set missed {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop" || [dict exists $on_chain [flop_name $inst]]} continue
  if {[clock_port [$inst findITerm CLK]] eq ""} {
    incr spares
  } else {
    lappend missed [flop_name $inst]
  }
}
if {[llength $missed]} {
  error "scan order: [llength $missed] clocked scan flops are on no chain, such as [join [lrange $missed 0 4] {, }]"
}

# order file
# Position 1 is next to the scan input, so after as many shifts as the chain is long the first
# bit in sits at the last position.
set lines [list "chain,scan_in,scan_out,clock,length,position,flop,inverted"]
foreach chain $chain_numbers {
  set record [dict get $chains $chain]
  set length [llength [dict get $record flops]]
  set position 0
  foreach flop [dict get $record flops] {
    lassign $flop name inverted
    if {[string first , $name] >= 0} { error "scan order: flop name $name holds a comma" }
    lappend lines [join [list $chain [dict get $record input] [dict get $record output] \
      [dict get $record clock] $length [incr position] $name $inverted] ,]
  }
  puts [format "scan order: chain %d from %s to %s on %s, %d flops as stitched%s" $chain \
    [dict get $record input] [dict get $record output] [dict get $record clock] $length \
    [expr {[dict get $record inverted] ? ", scan_out inverted" : ""}]]
}
puts "scan order: [dict size $on_chain] flops on [dict size $chains] chains, $spares unclocked scan flops off the chains"
set file [open $results/$design.scan_chains.csv w]
puts $file [join $lines \n]
close $file
