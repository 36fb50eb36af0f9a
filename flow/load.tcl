# Views and constraints for a stage that starts from a saved database
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $memories/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
