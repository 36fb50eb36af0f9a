# Layout picture for the documents
source flow/settings.tcl
set layout $::env(LAYOUT)
set image $::env(IMAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $memories/lef/$master.lef
}
read_def $layout

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 2.0 $image
