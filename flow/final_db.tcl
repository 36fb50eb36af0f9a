# Final database of the block, which every hand-off view is written from
if {![info exists ::env(FINAL_DB)] || $::env(FINAL_DB) eq ""} {
  error "views: FINAL_DB is not set"
}
if {![file isfile $::env(FINAL_DB)]} {
  error "views: final database $::env(FINAL_DB) is missing"
}

if {[info exists ::env(VIEW_THREADS)]} {
  set_thread_count $::env(VIEW_THREADS)
}
read_db $::env(FINAL_DB)
