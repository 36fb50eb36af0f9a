# Memories: the west column, and the lane buffers in the east corners
source flow/load.tcl
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# memories by master
set banks {}
set rows {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_master && [string match u_store.* $name]} { lappend banks $name }
  if {$master eq $row_master && [string match u_dwt.* $name]} { lappend rows $name }
  if {$master eq $buffer_master && [string match u_lane*u_coder.* $name]} { lappend buffers $name }
}
set banks [lsort -dictionary $banks]
set rows [lsort -dictionary $rows]
set buffers [lsort -dictionary $buffers]
if {[llength $banks] != 4 || [llength $rows] != 2 || [llength $buffers] != 2} {
  error "expected 4 store banks, 2 row memories and 2 lane buffers; found [llength $banks], [llength $rows] and [llength $buffers]"
}

set master [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set master [[ord::get_db] findMaster $row_master]
set row_memory_height [expr {[$master getHeight] / double($dbu)}]
set master [[ord::get_db] findMaster $buffer_master]
set buffer_width [expr {[$master getWidth] / double($dbu)}]
set buffer_height [expr {[$master getHeight] / double($dbu)}]

# west column, from the south edge up to the lifting logic
# Positions are rounded to whole rows, upwards from the south and downwards from the north.
set y $core_bottom
set y_bank0 $y
set y [expr {$y + $bank_height + $channel_height}]
set y_bank1 [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
set y [expr {$y_bank1 + $bank_height + $back_gap}]
set y_row0 [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height) * $row_height}]
set lifting_bottom [expr {$y_row0 + $row_memory_height}]

# west column, from the north edge down to the lifting logic
set y_bank2 [expr {$core_bottom + floor(($core_top - $bank_height - $core_bottom) / $row_height) * $row_height}]
set y [expr {$y_bank2 - $channel_height - $bank_height}]
set y_bank3 [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
set y [expr {$y_bank3 - $back_gap - $row_memory_height}]
set y_row1 [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
set lifting_height [expr {$y_row1 - $lifting_bottom}]
if {$lifting_height < $lifting_min_height} {
  error "the lifting logic gets [format %.1f $lifting_height] um between the row memories, under $lifting_min_height"
}

# Pins of every memory are on its bottom edge, so MX faces them up and R0 down.
place_macro -macro_name [lindex $banks 0] -location [list $core_left $y_bank0] -orientation MX -exact
place_macro -macro_name [lindex $banks 1] -location [list $core_left $y_bank1] -orientation R0 -exact
place_macro -macro_name [lindex $rows 0] -location [list $core_left $y_row0] -orientation MX -exact
place_macro -macro_name [lindex $rows 1] -location [list $core_left $y_row1] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $core_left $y_bank3] -orientation MX -exact
place_macro -macro_name [lindex $banks 2] -location [list $core_left $y_bank2] -orientation R0 -exact

# lane buffers in the east corners, pins towards the lanes
set x_buffer [expr {$core_left + floor(($core_right - $buffer_width - $core_left) / $site_width) * $site_width}]
set y_buffer1 [expr {$core_bottom + floor(($core_top - $buffer_height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [lindex $buffers 0] -location [list $x_buffer $core_bottom] -orientation MX -exact
place_macro -macro_name [lindex $buffers 1] -location [list $x_buffer $y_buffer1] -orientation R0 -exact

foreach name [concat $banks $rows $buffers] {
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/2_macros.odb
