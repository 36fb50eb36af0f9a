# Power grid: rails, TopMetal1 straps as the block's supply pins, Metal5 straps over the memories
source flow/load.tcl
read_db $results/4_scan.odb

# supply nets
# The memories' array supply is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# memory grid
# The memories' supply pins run upright on Metal4, so horizontal Metal5 straps cross them and
# meet the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

pdngen

write_db $results/5_pdn.odb
