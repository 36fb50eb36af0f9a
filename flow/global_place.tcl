# First global placement, from which the scan chains are stitched
source flow/load.tcl
read_db $results/5_pdn.odb
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# pass-through register band
# The pass-through flops stand in a band at mid-height across the pins of their bus, so each bit
# runs straight from the south edge to the north edge with its register halfway.
set left {}
set right {}
foreach bterm [$block getBTerms] {
  if {![string match pt_in_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend left [$box xMin]
  lappend right [$box xMax]
}
set left [expr {[tcl::mathfunc::min {*}$left] - 10 * $dbu}]
set right [expr {[tcl::mathfunc::max {*}$right] + 10 * $dbu}]
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set bottom [expr {$middle - int($pass_band_height / 2 * $dbu)}]
set top [expr {$middle + int($pass_band_height / 2 * $dbu)}]
set region [odb::dbRegion_create $block pass_through]
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region pass_through]
foreach inst [$block getInsts] {
  if {[string match u_pt.* [$inst getName]]} { $group addInst $inst }
}

# memory pin bands
# Every memory output is captured in a flop with no logic before it, and every input comes from a
# flop. Those flops are fenced into a band along the memory's pin edge, as deep as they need at the
# placement density, so the memory's access time is not spent on wire.
set scan_masters [dict values $scan_map]
set keep_out [expr {int(ceil($macro_halo / $row_height) * $row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set members {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $inst || [[$flop getMaster] getName] ni $scan_masters} continue
      set pin [[$other getMTerm] getName]
      if {([$iterm isOutputSignal] && $pin eq "D") || ($pin eq "Q" && [llength [$net getITerms]] == 2)} {
        lappend members $flop
      }
    }
  }
  if {![llength $members]} continue
  set area 0
  foreach flop [lsort -unique $members] {
    set master [$flop getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set box [$inst getBBox]
  set rows [expr {max(2, int(ceil($area / ([$box getDX] * $place_density) / ($row_height * $dbu))))}]
  set depth [expr {int($rows * $row_height * $dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] + $keep_out}]
    set top [expr {$bottom + $depth}]
  } else {
    set top [expr {[$box yMin] - $keep_out}]
    set bottom [expr {$top - $depth}]
  }
  set name [string map {\\ {} . _ \[ _ \] _} [$inst getName]]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  set group [odb::dbGroup_create $region $name]
  foreach flop [lsort -unique $members] { $group addInst $flop }
  puts "[$inst getName]: [llength [lsort -unique $members]] flops in $rows rows"
}

global_placement -density $place_density

write_db $results/6_global.odb
