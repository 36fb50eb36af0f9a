# Scan chains stitched by location: chains 0 to 6 over the clk flops, chain 7 over the ring_clk flops
source flow/load.tcl
read_db $results/6_global.odb

set block [ord::get_db_block]
set scan_masters [dict values $scan_map]

# clock of a flop
# The clock pin is traced back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
}

# synchronizer pairs
# A flop whose output feeds only the data pin of another flop (the first stage of a synchronizer)
# is followed by that flop in its chain, so its output still reaches one flop alone.
array set successor {}
array set has_predecessor {}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || [$iterm isOutputSignal]} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || [[$next getMaster] getName] ni $scan_masters} continue
  if {[clock_port [$next findITerm CLK]] ne [clock_port [$inst findITerm CLK]]} continue
  set successor([$inst getName]) $next
  set has_predecessor([$next getName]) 1
}

# units in snake order over bands of the core
set units {clk {} ring_clk {}}
foreach inst $flops {
  if {[info exists has_predecessor([$inst getName])]} continue
  set unit [list $inst]
  while {[info exists successor([[lindex $unit end] getName])]} {
    lappend unit $successor([[lindex $unit end] getName])
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {clk ring_clk}} { error "[$inst getName] is clocked from '$clock', not from clk or ring_clk" }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band_height * [$block getDefUnits]))}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend units $clock [list $band $key $unit]
}

# chains
proc stitch {block chain unit_list} {
  set input [$block findBTerm scan_in\[$chain\]]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $input connect $previous
  }
  set length 0
  foreach unit $unit_list {
    foreach inst $unit {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_q]
        $output connect $previous
      }
      incr length
    }
  }
  # The constant that drove the scan output is swept back to its tie cell once nothing reads it.
  set port [$block findBTerm scan_out\[$chain\]]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} break
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  $port connect $previous
  return $length
}

set clk_units [lsort -integer -index 0 [lsort -real -index 1 [dict get $units clk]]]
set total 0
foreach unit $clk_units { incr total [llength [lindex $unit 2]] }
set chain 0
set group {}
set filled 0
foreach unit $clk_units {
  lappend group [lindex $unit 2]
  incr filled [llength [lindex $unit 2]]
  if {$chain < $clk_chains - 1 && $filled >= ($chain + 1) * $total / double($clk_chains)} {
    puts "chain $chain: [stitch $block $chain $group] flops"
    incr chain
    set group {}
  }
}
puts "chain $chain: [stitch $block $chain $group] flops"

set ring_units [lsort -integer -index 0 [lsort -real -index 1 [dict get $units ring_clk]]]
puts "chain $ring_chain: [stitch $block $ring_chain [lmap unit $ring_units {lindex $unit 2}]] flops"

write_db $results/7_stitched.odb
