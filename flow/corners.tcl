# Views at the slow and fast corners, for the stages from the clock tree on
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $memories/lef/$master.lef
}

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $memories/lib/${master}_fast_1p32V_m55C.lib
}

# A caller may name one corner alone.
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
