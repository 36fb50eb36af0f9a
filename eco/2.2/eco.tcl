# Release 2.2 functional ECO on the 2.1 final database
source flow/corners.tcl
source flow/timing_report.tcl
source flow/memory_hold.tcl
source flow/parasitics.tcl

# The 2.1 database is only read. Reports, extraction and results go to the ECO's own folder.
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/eco"}]
set start_db $start_dir/$design.odb
set start_def $start_dir/$design.def
set results [expr {[info exists ::env(ECO_RESULTS)] ? $::env(ECO_RESULTS) : "build/eco-2.2"}]
set new_netlist $results/synth/$design.v
file mkdir $results/reports $results/parasitics

# registers whose next state the patch changes
set changed_registers {u_ring.config_acknowledge}

read_db $start_db
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]

# The functional constraints time the repair, as in the 2.0 stages; make eco22-layout times each
# mode of the result on its own afterwards.
read_sdc $sdc
set_propagated_clock [all_clocks]

proc plain {name} {
  string map {\\ {}} [string trim $name]
}

proc free_test_inputs {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}

proc hold_test_inputs {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# figures by class
# Timing is taken with the test inputs held at 0, the memory inputs' hold with them free, as the
# 2.0 post-route stage measured it.
proc figures {stage} {
  set figures [dict create]
  hold_test_inputs
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      lassign [corner_slack $corner $delay] worst total count
      dict set figures "$check, func, $corner" [format "%s ns, %d failing" $worst $count]
    }
  }
  free_test_inputs
  set slacks [write_memory_hold fast $::results/reports/${stage}_memory_hold.rpt]
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  set under [llength [lmap slack [dict values $slacks] {expr {$slack < $::eco_hold_margin ? $slack : [continue]}}]]
  dict set figures "memory input hold, fast" [format "%.3f ns, %d of %d under %.2f" $worst $under [dict size $slacks] $::eco_hold_margin]
  hold_test_inputs
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/reports/${stage}_electrical.rpt
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  detailed_route -check_only -output_drc $::results/reports/${stage}_drc.rpt
  set file [open $::results/reports/${stage}_drc.rpt]
  dict set figures "router DRC violations" [regexp -all -line {^violation type:} [read $file]]
  close $file
  dict set figures "antenna violations" [check_antennas -report_file $::results/reports/${stage}_antenna.rpt]
  return $figures
}

# Every cell but fill is noted with its master, place and orientation.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# before
extract_corners $results/parasitics/eco_before
set before [figures eco_before]
set start [snapshot]
set start_fill [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set start_fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# new netlist
# Buses appear only on the memories, as concatenations from the most significant bit down.
set cell_master [dict create]
set cell_pins [dict create]
set file [open $new_netlist]
set cell ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name]} {
    set cell [plain $name]
    dict set cell_master $cell $master
    set pins {}
  } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin connection]} {
    set connection [string trim $connection]
    if {[string index $connection 0] eq "\{"} {
      set bits [split [string trim $connection " \{\}"] ,]
      set index [llength $bits]
      foreach bit $bits {
        lappend pins "$pin\[[incr index -1]\]" [plain $bit]
      }
    } else {
      lappend pins $pin [plain $connection]
    }
  } elseif {$cell ne "" && [regexp {^\s+\);$} $line]} {
    dict set cell_pins $cell $pins
    set cell ""
  }
}
close $file
if {[dict size $cell_master] != [dict size $cell_pins] || ![dict size $cell_pins]} {
  error "ECO: read [dict size $cell_pins] whole cells of [dict size $cell_master] in $new_netlist"
}

set outputs [dict create]
proc output_pins {master} {
  if {![dict exists $::outputs $master]} {
    set found {}
    foreach mterm [[$::db findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} { lappend found [$mterm getName] }
    }
    dict set ::outputs $master $found
  }
  dict get $::outputs $master
}

set driver [dict create]
set netlist_sequential {}
dict for {cell pins} $cell_pins {
  set master [dict get $cell_master $cell]
  if {[$db findMaster $master] eq "NULL"} { error "ECO: $cell of $new_netlist has an unknown master $master" }
  if {[[$db findMaster $master] isSequential]} { lappend netlist_sequential $cell }
  foreach {pin net} $pins {
    if {$pin in [output_pins $master]} { dict set driver $net [list $cell $pin] }
  }
}

# registers
# The ECO places no flop and routes no clock, so the new netlist must hold exactly the layout's
# registers and clock gates, the spare cells aside. Synthesis names a register after the RTL's
# and adds the kind of flop it chose, which a new synthesis may choose otherwise, so registers
# are paired by the RTL's name.
proc rtl_name {name} {
  regsub {\$.*$} $name {}
}
set layout_register [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[[$inst getMaster] isSequential] && ![string match spare_* $name]} {
    if {[dict exists $layout_register [rtl_name $name]]} { error "ECO: two registers of the layout are [rtl_name $name]" }
    dict set layout_register [rtl_name $name] $inst
  }
}
set netlist_names [dict create]
set added_registers {}
foreach name [lsort -unique $netlist_sequential] {
  dict set netlist_names [rtl_name $name] 1
  if {![dict exists $layout_register [rtl_name $name]]} { lappend added_registers $name }
}
set removed_registers [lmap name [dict keys $layout_register] {expr {[dict exists $netlist_names $name] ? [continue] : $name}}]
if {[llength $added_registers] || [llength $removed_registers]} {
  error "ECO: registers added [lrange $added_registers 0 9] ([llength $added_registers]), removed [lrange $removed_registers 0 9] ([llength $removed_registers])"
}
if {[dict size $netlist_names] != [llength [lsort -unique $netlist_sequential]]} {
  error "ECO: two registers of $new_netlist share an RTL name"
}
proc layout_inst {cell} {
  dict get $::layout_register [rtl_name $cell]
}

# fan-in cones of the changed registers
# A cone is cut at the outputs of registers and memories and at ports, which both designs share.
proc pin_net {cell pin} {
  foreach {name net} [dict get $::cell_pins $cell] {
    if {$name eq $pin} { return $net }
  }
  error "ECO: $cell has no pin $pin in the new netlist"
}

set roots {}
foreach cell $netlist_sequential {
  if {[regsub {(\[\d+\])?\$.*$} $cell {}] ni $changed_registers} continue
  lappend roots [layout_inst $cell] [pin_net $cell D]
}
if {![llength $roots]} { error "ECO: no register of $changed_registers in $new_netlist" }

# The 2.0 flow put a buffer behind every input port, so the cone's logic takes the buffer's output.
proc port_buffer_net {port} {
  set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "ECO: port [$port getName] drives [llength $loads] loads, not one port buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "ECO: the buffer [$buffer getName] of port [$port getName] drives no net"
}

set cone {}
set border [dict create]
set visited [dict create]
set stack [dict values $roots]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lreplace $stack end end]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  if {![dict exists $driver $net]} {
    set port [$block findBTerm $net]
    if {$port eq "NULL"} { error "ECO: $net has no driver in the new netlist and is no port" }
    dict set border $net [port_buffer_net $port]
    continue
  }
  lassign [dict get $driver $net] cell pin
  set master [$db findMaster [dict get $cell_master $cell]]
  if {[$master isSequential] || [$master isBlock]} {
    set inst [expr {[$master isSequential] ? [layout_inst $cell] : [$block findInst $cell]}]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "ECO: $cell/$pin of the new netlist has no net in the layout"
    }
    dict set border $net [[$inst findITerm $pin] getNet]
    continue
  }
  if {$cell in $cone} continue
  lappend cone $cell
  foreach {pin input} [dict get $cell_pins $cell] {
    if {$pin ni [output_pins [$master getName]]} { lappend stack $input }
  }
}
puts "ECO: [llength $cone] gates in the cones of [expr {[llength $roots] / 2}] registers, cut at [dict size $border] nets"

# copy
remove_fillers
global_route -start_incremental

# Release 2.1's cells already carry eco_, so the cells of this ECO take eco2_.
proc eco_name {name} {
  return eco2_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

set copies [dict create]
proc copy_net {net} {
  if {[dict exists $::border $net]} { return [dict get $::border $net] }
  if {![dict exists $::copies $net]} {
    set copy [odb::dbNet_create $::block [eco_name net_$net]]
    if {$copy eq "NULL"} { error "ECO: net [eco_name net_$net] exists already" }
    dict set ::copies $net $copy
  }
  return [dict get $::copies $net]
}

foreach cell $cone {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell_master $cell]] [eco_name $cell]]
  if {$inst eq "NULL"} { error "ECO: cell [eco_name $cell] exists already" }
  foreach {pin net} [dict get $cell_pins $cell] {
    [$inst findITerm $pin] connect [copy_net $net]
  }
}

set old_nets {}
foreach {inst net} $roots {
  set iterm [$inst findITerm D]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [copy_net $net]
}
global_connect

# sweep
# Gates whose outputs no longer reach a load go, and their inputs are looked at in turn. Nets
# are followed by name, since a net is gone once its driver is.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { return 1 }
  }
  return 0
}

set removed {}
set lost_loads [dict create]
set queue $old_nets
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  dict set lost_loads $name 1
  if {[$net isDoNotTouch] || [has_loads $net]} continue
  set drivers [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
  set outputs_loaded 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {[has_loads $other]} { set outputs_loaded 1 }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$outputs_loaded} continue
  lappend removed [list [plain [$inst getName]] [$master getName]]
  set outputs_of_inst [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  odb::dbInst_destroy $inst
  foreach other $outputs_of_inst {
    dict unset lost_loads [$other getName]
    odb::dbNet_destroy $other
  }
  lappend queue {*}$inputs
}
puts "ECO: [llength $removed] gates swept"

# placement
# Every cell of the start stays where it is: it is held FIRM while the new cells are legalized.
# A new cell starts at the mean place of the cells it connects to, found by a few rounds of
# averaging, with each border net pulling towards its driver alone.
proc new_cells {} {
  lmap inst [$::block getInsts] {expr {![dict exists $::start [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]] ? $inst : [continue]}}
}

proc seed_places {cells} {
  set anchors {}
  foreach {inst net} $::roots { lappend anchors {*}[$inst getLocation] }
  set places [dict create]
  foreach inst $cells { dict set places $inst [mean_point $anchors] }
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set border_net [expr {![string match eco2_* [$net getName]]}]
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst || ($border_net && [[$other getMTerm] getIoType] ne "OUTPUT")} continue
          lappend points {*}[expr {[dict exists $places $owner] ? [dict get $places $owner] : [$owner getLocation]}]
        }
      }
      if {[llength $points]} { dict set places $inst [mean_point $points] }
    }
  }
  dict for {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}

proc mean_point {points} {
  set count [expr {[llength $points] / 2}]
  list [expr {round([tcl::mathop::+ {*}[lmap {x y} $points {set x}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap {x y} $points {set y}]] / double($count))}]
}

proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name]} continue
    lassign [dict get $::start $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "ECO: $name of the start moved from $location $orient to [$inst getLocation] [$inst getOrient]"
    }
  }
}

# Nets of the cells that are new or changed since a snapshot, and of named nets, lose their
# wires and are routed again.
proc route_changes {snapshot extra} {
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
  }
  foreach name $extra {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::results/reports/eco_drc.rpt -verbose 1
}

# Repair commands name their cells themselves, so new cells get the ECO's prefix afterwards.
proc name_new_cells {} {
  foreach inst [new_cells] {
    if {![string match eco2_* [$inst getName]]} { $inst rename [eco_name [$inst getName]] }
  }
}

# antennas and fill
proc repair_antennas_locked {stage} {
  if {![check_antennas -report_file $::results/reports/${stage}_antenna.rpt]} return
  repair_antennas sg13g2_antennanp
  name_new_cells
  place_new_cells
  global_connect
  detailed_route -output_drc $::results/reports/eco_drc.rpt -verbose 1
  if {[check_antennas -report_file $::results/reports/${stage}_antenna.rpt]} {
    error "ECO: antenna violations remain after repair"
  }
}

# Fill goes back in the rows as the start held it. A fill cell of the start's master and place
# takes the start's name again, and any other gets the prefix, so that only the fill that really
# changed is new.
set start_fill_place [dict create]
dict for {name fill} $start_fill { dict set start_fill_place $fill $name }
proc fill_rows {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set fills {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { lappend fills $inst }
  }
  set index 0
  foreach inst $fills { $inst rename eco2_fill_swap_[incr index] }
  set index 0
  foreach inst $fills {
    set place [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $::start_fill_place $place]} {
      $inst rename [dict get $::start_fill_place $place]
    } else {
      $inst rename eco2_FILLER_[incr index]
    }
  }
  global_connect
  check_placement
}

# placement and route of the new logic
seed_places [new_cells]
place_new_cells
route_changes $start [dict keys $lost_loads]
repair_antennas_locked eco_route
fill_rows

# repair on extracted wires
# The cells of the start are held as they are (dont_touch), so repair buffers and sizes only
# the ECO's cells. The 2.0 stage's memory input margin goes on the memories' clock pins, and the
# test inputs stay free as in 2.0.
extract_corners $results/parasitics/eco_routed
set repaired [snapshot]
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
free_test_inputs
repair_design
repair_timing -setup
# Hold is repaired only if an endpoint fails or a memory input is under the margin. The repair
# otherwise pads inputs that already meet it, on nets that this ECO does not touch.
set slacks [write_memory_hold fast $results/reports/eco_routed_memory_hold.rpt]
set hold_fails [expr {[tcl::mathfunc::min {*}[dict values $slacks]] < $eco_hold_margin}]
foreach corner $corners {
  if {[lindex [corner_slack $corner min] 0] < 0} { set hold_fails 1 }
}
if {$hold_fails} {
  repair_memory_hold $eco_hold_margin
}
hold_test_inputs
foreach inst $held { $inst setDoNotTouch 0 }
name_new_cells
place_new_cells
global_connect
route_changes $repaired {}
repair_antennas_locked eco_repair
fill_rows

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $results/$design.v

# after
extract_corners $results/parasitics/eco
set after [figures eco_after]

set final [snapshot]
set added [lmap name [dict keys $final] {expr {[dict exists $start $name] ? [continue] : $name}}]
set resized 0
set moved 0
foreach name [dict keys $final] {
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master location orient
  if {$master ne [lindex [dict get $final $name] 0]} { incr resized }
  if {[lrange [dict get $final $name] 1 2] ne [list $location $orient]} { incr moved }
}
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match eco2_FILLER_* [$inst getName]]} { incr new_fill }
}

# Nets routed again are counted as sign-off counts them, by the routing of each net in the start's
# DEF and in the ECO's.
proc net_wires {def} {
  set wires [dict create]
  set file [open $def]
  while {[gets $file line] >= 0 && ![regexp {^NETS \d+} $line]} {}
  set name ""
  while {[gets $file line] >= 0 && ![string match "END NETS*" $line]} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set text ""
      set routed 0
    } elseif {[regexp {^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)} $line]} {
      set routed 1
    }
    if {$routed} { append text $line }
    if {[string index [string trimright $line] end] eq ";"} { dict set wires $name $text }
  }
  close $file
  if {![dict size $wires]} { error "ECO: no nets read from $def" }
  return $wires
}
set start_wires [net_wires $start_def]
set final_wires [net_wires $results/$design.def]
set rerouted 0
set layer_nets [dict create]
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $final_wires]]] {
  set was [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : ""}]
  set now [expr {[dict exists $final_wires $name] ? [dict get $final_wires $name] : ""}]
  if {$was eq $now} continue
  incr rerouted
  foreach layer [lsort -unique [regexp -all -inline {\m(?:Metal\d|TopMetal\d)\M} "$was $now"]] {
    dict incr layer_nets $layer
  }
}
unset start_wires final_wires

# The power grid is the start's, shape for shape.
proc special_nets {def} {
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nSPECIALNETS \d+ ;\n(.*?)\nEND SPECIALNETS} $text -> section]} {
    error "ECO: no special nets in $def"
  }
  return $section
}
if {[special_nets $start_def] ne [special_nets $results/$design.def]} {
  error "ECO: the special nets of $results/$design.def differ from the start's"
}

set unnamed [lmap name $added {expr {[string match eco2_* $name] ? [continue] : $name}}]
if {[llength $unnamed]} { error "ECO: new cells without the prefix eco2_: [lrange $unnamed 0 9]" }

# spare clusters
# For each register at the cone's border and for the changed register, the nearest cluster's distance is set against the
# distance to the new cells' middle.
set dbu [$block getDefUnits]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.*)_tie$} [$inst getName] -> cluster]} { dict set clusters $cluster [centre $inst] }
}
if {![dict size $clusters]} { error "ECO: no spare clusters in the layout" }
set eco_points [lmap inst [new_cells] {centre $inst}]
set eco_middle [list [expr {[tcl::mathop::+ {*}[lmap point $eco_points {lindex $point 0}]] / [llength $eco_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $eco_points {lindex $point 1}]] / [llength $eco_points]}]]
set spare_lines {}
set cone_registers {}
foreach {inst net} $roots { lappend cone_registers $inst }
dict for {name net} $border {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[[$iterm getInst] getMaster] isSequential]} {
      lappend cone_registers [$iterm getInst]
    }
  }
}
foreach inst [lsort -unique $cone_registers] {
  set place [centre $inst]
  set nearest ""
  dict for {cluster point} $clusters {
    set length [distance $place $point]
    if {$nearest eq "" || $length < [lindex $nearest 1]} { set nearest [list $cluster $length] }
  }
  lappend spare_lines [format "%-48s %-22s %8.0f um %8.0f um" [plain [$inst getName]] {*}$nearest [distance $place $eco_middle]]
}

# summary
set file [open $results/reports/eco_summary.rpt w]
puts $file "ECO of release 2.2 on $start_db"
puts $file "new logic from $new_netlist, registers [join $changed_registers {, }]"
puts $file ""
puts $file [format "%-26s %-32s %s" class before after]
foreach class [dict keys $before] {
  puts $file [format "%-26s %-32s %s" $class [dict get $before $class] [dict get $after $class]]
}
puts $file ""
puts $file [format "%-34s %s" figure count]
puts $file [format "%-34s %d" "cells added (eco2_*)" [llength $added]]
puts $file [format "%-34s %d" "cells removed" [llength $removed]]
puts $file [format "%-34s %d" "cells resized" $resized]
puts $file [format "%-34s %d" "cells moved" $moved]
puts $file [format "%-34s %d" "nets routed again" $rerouted]
foreach layer [lsort [dict keys $layer_nets]] {
  puts $file [format "%-34s %d" "  with wires on $layer, then or now" [dict get $layer_nets $layer]]
}
puts $file [format "%-34s %d" "gates copied from the new netlist" [llength $cone]]
puts $file [format "%-34s %d" "fill cells new or moved" $new_fill]
puts $file [format "%-34s %s" "power grid (special nets)" "as the start's"]
puts $file ""
puts $file "registers of the cone, nearest spare cluster and its distance, distance to the new cells' middle"
foreach line $spare_lines { puts $file $line }
puts $file ""
puts $file "removed gates"
foreach gate [lsort -index 0 $removed] {
  puts $file [format "%-34s %s" {*}$gate]
}
close $file
puts [exec cat $results/reports/eco_summary.rpt]
