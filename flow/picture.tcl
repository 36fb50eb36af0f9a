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

# Metal and vias are hidden, so the picture shows the memories, the cells and the pass-through band.
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 3.7 {*}$hidden $image
