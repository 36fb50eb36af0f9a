# Scan flops in place of plain ones, their enables on scan_en
source flow/load.tcl
read_db $results/3_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]

set enable [[$block findBTerm $scan_enable] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable
}

# Each flop is made anew as its scan twin under the same name, since the two masters differ in
# pin count and odb cannot swap them. Until the chains are stitched each flop shifts its own
# output, so nothing is left floating.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} { lappend plain_flops $inst }
}
set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set flop [odb::dbInst_create $block $master $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$flop findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst
  $flop rename $name
  [$flop findITerm SCE] connect $enable
  set output [[$flop findITerm Q] getNet]
  if {$output ne "NULL"} { [$flop findITerm SCD] connect $output }
  incr swapped
}
puts "scan flops: $swapped"

write_db $results/4_scan.odb
