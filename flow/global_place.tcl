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

global_placement -density $place_density

write_db $results/6_global.odb
