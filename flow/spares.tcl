# Spare cells for metal-only changes, placed over the units that are most likely to need one
source flow/load.tcl
read_db $results/7_stitched.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# where the units lie
# The first global placement is queried for each unit's registers, which carry the unit's name.
# A unit is cut into as many slices as it gets clusters, along its longer side, and each cluster
# goes to the median register of its slice, so it lands among that unit's cells.
set west_column 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_master $row_master]} continue
  set west_column [expr {max($west_column, [[$inst getBBox] xMax])}]
}
set pass_box [lindex [[$block findRegion pass_through] getBoundaries] 0]
proc in_store_strip {x} {
  expr {$x > $::west_column && $x < [$::pass_box xMin]}
}

set sites {}
foreach {unit pattern clusters} $spare_units {
  set points {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $name] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$unit eq "store_strip" && ![in_store_strip $x]} continue
    lappend points [list $x $y]
  }
  if {[llength $points] < $clusters} {
    error "spare cells: unit $unit has [llength $points] registers for $clusters clusters"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set size [expr {[llength $points] / $clusters}]
  for {set index 0} {$index < $clusters} {incr index} {
    set slice [lrange $points [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set middle [expr {[llength $slice] / 2}]
    set x [lindex [lsort -integer [lmap point $slice {lindex $point 0}]] $middle]
    set y [lindex [lsort -integer [lmap point $slice {lindex $point 1}]] $middle]
    lappend sites [list $unit $index $x $y]
  }
}

# clusters
# Every input is tied low through the cluster's own tie cell and every output is left open. The
# flops have their clock and reset tied too, so they hold zero and join no clock tree until a
# metal change connects them. The gates are marked do-not-touch so repair leaves them alone.
set total_area 0
set total_cells 0
foreach site $sites {
  lassign $site unit index x y
  set prefix spare_${unit}_$index
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
  set orient ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient] }
  }
  if {$orient eq ""} { error "spare cells: no row at y $y for $prefix" }

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${prefix}_tie]
  set net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm L_LO] connect $net
  set members [list $tie]
  foreach {master count} $spare_cluster {
    for {set copy 0} {$copy < $count} {incr copy} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[string map {sg13g2_ {}} $master]_$copy]
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { $iterm connect $net }
      }
      if {![string match *df* $master]} { $cell setDoNotTouch 1 }
      lappend members $cell
    }
  }
  $net setDoNotTouch 1

  # one row, left to right, from the cluster's point
  foreach cell $members {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    set master [$cell getMaster]
    set x [expr {$x + [$master getWidth]}]
    set total_area [expr {$total_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr total_cells
  }
  lassign [[lindex $members 0] getLocation] left bottom
  puts [format "spare cluster %s at (%.2f, %.2f) um, %d cells" $prefix [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [llength $members]]
}
global_connect
puts [format "spare cells: %d in %d clusters, %.1f um2" $total_cells [llength $sites] $total_area]

write_db $results/7_spares.odb
