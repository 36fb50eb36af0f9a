# Extraction at the sign-off's RC corners
# The platform's RC settings lower every via to a tenth of the kit's resistance, which suits the
# estimates but not extraction, so the vias get the technology LEF's values back first. The kit
# has one nominal rule set; each corner's SPEF scales its capacitance as sign-off does.

proc kit_via_resistance {} {
  set file [open $::tech_lef]
  set vias {}
  set layer ""
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      lappend vias $layer $ohms
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $file
  if {[llength $vias] < 12} { error "parasitics: [expr {[llength $vias] / 2}] via resistances in $::tech_lef" }
  return $vias
}

proc extract_corners {folder} {
  foreach {layer ohms} [kit_via_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  file mkdir $folder
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $folder/nominal.spef

  foreach corner $::corners {
    set scale [dict get $::rc_scale $corner]
    set in [open $folder/nominal.spef]
    set out [open $folder/$corner.spef w]
    set found 0
    while {[gets $in line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT ([0-9.]+) (\S+)$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$found} { error "parasitics: no C_UNIT line in $folder/nominal.spef" }
    read_spef -corner $corner $folder/$corner.spef
  }
  file delete $folder/nominal.spef
}
