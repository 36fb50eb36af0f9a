# Pins: pass-through bus straight across, the rest on the west and east edges
source flow/load.tcl
read_db $results/2_macros.odb
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# column edges, from the placed memories
set column_right 0
set lifting_bottom 0
set lifting_top $die_top
set east_bottom 0
set east_top $die_top
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {$master eq $buffer_master} {
    if {[$inst getOrient] eq "MX"} { set east_bottom [expr {max($east_bottom, $top)}] }
    if {[$inst getOrient] eq "R0"} { set east_top [expr {min($east_top, $bottom)}] }
    continue
  }
  set column_right [expr {max($column_right, $right)}]
  if {$master eq $row_master && [$inst getOrient] eq "MX"} { set lifting_bottom $top }
  if {$master eq $row_master && [$inst getOrient] eq "R0"} { set lifting_top $bottom }
}

# pass-through bus
# Bit i of pt_in and pt_out share one x, on every second vertical track, centred in the
# pass-through column east of the store's strip.
set bus {}
for {set bit 0} {$bit < 256} {incr bit} { lappend bus data\[$bit\] }
lappend bus valid
for {set bit 0} {$bit < 15} {incr bit} { lappend bus tag\[$bit\] }
set pass_left [expr {$column_right + $store_strip_width}]
set bus_span [expr {([llength $bus] - 1) * $bus_pitch}]
set x [expr {$pass_left + ($pass_width - $bus_span) / 2}]
set x [expr {round($x / $track_pitch_x) * $track_pitch_x}]
foreach bit $bus {
  place_pin -pin_name pt_in_$bit -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name pt_out_$bit -layer $pin_layer_vertical -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $bus_pitch}]
}

# west and east edges
# Inputs face the lifting logic between the row memories, outputs the gap between the lane buffers.
set west {clk rst_n smp_* ring_clk ring_rst_n ring_in_* test_mode scan_en scan_in*}
set east {cod_* ring_out_* scan_out*}
set west_pins {}
foreach pattern $west { lappend west_pins {*}[get_ports $pattern] }
set east_pins {}
foreach pattern $east { lappend east_pins {*}[get_ports $pattern] }
set margin 10.0
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$lifting_bottom + $margin}]-[expr {$lifting_top - $margin}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$east_bottom + $margin}]-[expr {$east_top - $margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $side_pin_pitch

write_db $results/3_pins.odb
