# Die, core, rows and tracks
source flow/load.tcl
read_verilog $netlist
link_design $design
read_sdc $sdc

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid
# Vertical tracks follow the 0.48 um sites and horizontal ones the 0.42 um ninth of a row, on
# every signal layer, so every cell pin sits on a track of both directions.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

write_db $results/1_floorplan.odb
