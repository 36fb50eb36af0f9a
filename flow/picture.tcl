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

# The lower metal and all vias are hidden, so the picture shows the memories, the Metal4 and Metal5
# wiring over the rows and the TopMetal1 supply straps.
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Via4 TopVia1} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 5 {*}$hidden $image
