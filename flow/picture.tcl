# Layout picture for the documents, with the cells coloured by unit
source flow/settings.tcl

foreach name {LAYOUT IMAGE} {
  if {![info exists ::env($name)]} { error "picture: $name is not set" }
}
set layout $::env(LAYOUT)
set image $::env(IMAGE)

set lefs [list $tech_lef $cell_lef]
foreach master $macro_masters {
  lappend lefs $memories/lef/$master.lef
}
foreach file [concat $lefs [list $layout]] {
  if {![file readable $file]} { error "picture: cannot read $file" }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# units
# Legend text, highlight group and the colour of that group, then the instance name prefixes.
# The viewer has sixteen fixed highlight colours. Eight of these are the brightest on black, and
# the sample input takes blue, the only hue left that is far from all of them.
set units {
  lifting {lifting}         0  #00ff00 {u_dwt.}
  input   {sample input}    7  #0000ff {u_smp.}
  store   {store}           1  #ffff00 {u_store.}
  lane0   {lane 0}          2  #00ffff {u_lane[0].}
  lane1   {lane 1}          3  #ff00ff {u_lane[1].}
  rate    {rate, output}    8  #ffa500 {u_rate. u_cod.}
  ring    {ring}            12 #ffc0cb {u_ring. u_ring_reset.}
  pass    {pass-through}    4  #ff0000 {u_pt.}
  spare   {spare (circled)} 10 #bfff00 {spare_}
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}}
}

# named cells
# Only registers, clock gates and tie cells keep their names through synthesis. Memories,
# fill and antenna diodes belong to no unit.
set prefixes {}
foreach {unit legend group colour unit_prefixes} $units {
  foreach prefix $unit_prefixes {
    lappend prefixes $prefix $unit
  }
}
set unit_of {}
set counts {}
set logic 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  incr logic
  set name [string map {\\ {}} [$inst getName]]
  foreach {prefix unit} $prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      dict set unit_of $inst $unit
      dict incr counts $unit
      break
    }
  }
}
foreach {unit legend group colour unit_prefixes} $units {
  if {$unit ne "spare" && ![dict exists $counts $unit]} {
    error "picture: no cell matches unit $unit ($unit_prefixes)"
  }
}
set named [dict size $unit_of]

# unnamed cells
# Every other cell takes the unit of the nearest named cell, breadth first through the nets.
# A net of more than max_fanout pins (a clock or reset not yet buffered) spans units and is not
# followed. Spare cells start no search, so one that a metal change has wired in does not claim
# the logic round it.
set max_fanout 16
set frontier {}
dict for {inst unit} $unit_of {
  if {$unit ne "spare"} { lappend frontier $inst }
}
set seen {}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      if {[$net getSigType] in {POWER GROUND}} continue
      set pins [$net getITerms]
      if {[llength $pins] > $max_fanout} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit_of $other] || ![is_logic $other]} continue
        dict set unit_of $other $unit
        dict incr counts $unit
        lappend next $other
      }
    }
  }
  set frontier $next
}

puts [format "picture: %d logic cells, %d by name, %d by connection, %d in no unit" $logic $named \
  [expr {[dict size $unit_of] - $named}] [expr {$logic - [dict size $unit_of]}]]
foreach {unit legend group colour unit_prefixes} $units {
  dict incr counts $unit 0
  puts [format "picture: %-8s %7d cells" $unit [dict get $counts $unit]]
}

# pass-through column
# The bus is centred in its column, so the column is drawn round the pins as an extra region,
# which the viewer shades like the register band and the memory pin bands. The region is made
# in this session's database only and is never written.
set left {}
set right {}
foreach bterm [$block getBTerms] {
  if {![string match pt_in_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend left [$box xMin]
  lappend right [$box xMax]
}
if {[llength $left] == 0} { error "picture: no pt_in pins" }
set middle [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2}]
set half [expr {round($pass_width / 2 * $dbu)}]
set die [$block getDieArea]
odb::dbBox_create [odb::dbRegion_create $block picture_column] \
  [expr {$middle - $half}] [$die yMin] [expr {$middle + $half}] [$die yMax]

# memory labels
set memory_names {
  {^u_store\.g_bank\[(\d+)\]}             {bank %s}
  {^u_dwt\.u_memory\.g_macro\[(\d+)\]}    {row memory %s}
  {^u_lane\[(\d+)\]\.u_coder\.u_buffer\.} {lane buffer %s}
}
set memory_labels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set text ""
  foreach {pattern format} $memory_names {
    if {[regexp $pattern $name -> index]} { set text [format $format $index] }
  }
  if {$text eq ""} {
    puts "picture: no label for memory $name"
    continue
  }
  set box [$inst getBBox]
  lappend memory_labels [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $text
}

# spare clusters
# A cluster is one row of small cells, about a pixel high in the picture, so each one also gets
# a white ring. Cells within 100 um of a cluster's corner join that cluster.
set reach [expr {100 * $dbu}]
set clusters {}
dict for {inst unit} $unit_of {
  if {$unit ne "spare"} continue
  set box [$inst getBBox]
  set index 0
  foreach cluster $clusters {
    lassign $cluster left bottom right top
    if {abs([$box xMin] - $left) < $reach && abs([$box yMin] - $bottom) < $reach} break
    incr index
  }
  if {$index == [llength $clusters]} {
    lappend clusters [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lset clusters $index [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
}

# legend
# Four entries a row, in a strip below the die.
set entries {}
foreach {unit legend group colour unit_prefixes} $units {
  if {[dict get $counts $unit] > 0} { lappend entries "\u25a0 $legend" $colour }
}
lappend entries "\u25a8 pass-through column" #a0a0a0
set columns 4
set rows [expr {([llength $entries] / 2 + $columns - 1) / $columns}]
set row_pitch 90
set margin 40
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set column_pitch [expr {($die_width + $margin) / $columns}]
set area [list [expr {-$margin}] [expr {-($rows + 0.5) * $row_pitch - $margin}] \
  [expr {$die_width + $margin}] [expr {$die_height + $margin}]]

# viewer
# Highlights and labels need the viewer running, so they are made in the script that gui::show
# runs, and the viewer closes when it returns.
proc draw {} {
  global units unit_of memory_labels clusters entries columns row_pitch column_pitch margin
  global dbu area bitmap

  set groups {}
  foreach {unit legend group colour unit_prefixes} $units {
    dict set groups $unit $group
  }
  dict for {inst unit} $unit_of {
    gui::highlight_inst [$inst getName] [dict get $groups $unit]
  }

  foreach {x y text} $memory_labels {
    add_label -position [list $x $y] -anchor center -color #d0d0d0 -size 11 $text
  }
  foreach cluster $clusters {
    lassign $cluster left bottom right top
    set x [expr {($left + $right) / 2.0 / $dbu}]
    set y [expr {($bottom + $top) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 18 "\u25cb"
  }
  set index 0
  foreach {text colour} $entries {
    set x [expr {($index % $columns) * $column_pitch}]
    set y [expr {-$margin - (0.5 + $index / $columns) * $row_pitch}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 $text
    incr index
  }

  # hidden
  # Every wire, via, pin and blockage goes, and the fill with them, so only the cells, the
  # memories' outlines and the regions stay.
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  foreach control {
    "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"
    "Shape Types/Special Routing/Segments" "Shape Types/Special Routing/Vias"
    "Shape Types/Pins" "Shape Types/Pin Names" "Misc/Instances/Names" "Misc/Scale bar"
    "Instances/Physical/Fill cell" "Blockages/Placement" "Blockages/Routing"
  } {
    lappend options -display_option [list $control false]
  }
  save_image -area $area -width 800 {*}$options $bitmap
}

# palette
# The viewer writes true colour, in which the blended outlines of 170,000 cells take about
# 700 kB. Every channel is cut to six levels and the PNG is written with that 216-colour
# palette, which looks the same at about 120 kB.
proc write_palette_png {bitmap image} {
  set file [open $bitmap rb]
  set data [read $file]
  close $file
  if {![regexp -indices {^P6\s+(\d+)\s+(\d+)\s+255\s} $data header width height]} {
    error "picture: $bitmap is not a binary PPM"
  }
  set width [string range $data {*}$width]
  set height [string range $data {*}$height]
  binary scan $data @[expr {[lindex $header 1] + 1}]cu[expr {$width * $height * 3}] values

  set level {}
  for {set value 0} {$value < 256} {incr value} {
    lappend level [expr {($value * 5 + 127) / 255}]
  }
  set palette {}
  for {set index 0} {$index < 216} {incr index} {
    lappend palette [expr {$index / 36 * 51}] [expr {$index / 6 % 6 * 51}] [expr {$index % 6 * 51}]
  }

  # Each row starts with its filter type, 0 (none).
  set pixels {}
  set column 0
  foreach {red green blue} $values {
    if {$column == 0} { lappend pixels 0 }
    lappend pixels [expr {36 * [lindex $level $red] + 6 * [lindex $level $green] + [lindex $level $blue]}]
    if {[incr column] == $width} { set column 0 }
  }

  set chunks [list \
    IHDR [binary format IIccccc $width $height 8 3 0 0 0] \
    PLTE [binary format cu* $palette] \
    IDAT [zlib compress [binary format cu* $pixels] 9] \
    IEND {}]
  set file [open $image wb]
  puts -nonewline $file "\x89PNG\r\n\x1a\n"
  foreach {type body} $chunks {
    puts -nonewline $file [binary format Ia4a*I [string length $body] $type $body [zlib crc32 $type$body]]
  }
  close $file
}

close [file tempfile bitmap picture.ppm]
try {
  gui::show draw false
  if {[file size $bitmap] == 0} { error "picture: the viewer wrote no image" }
  write_palette_png $bitmap $image
} finally {
  file delete $bitmap
}
