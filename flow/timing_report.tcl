# Worst and total slack of setup and hold, at each corner apart

proc corner_slack {corner delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $corner -format slack_only
  }
  set worst ""
  foreach {line group slack} [regexp -all -inline -line {^(\S.*\S)\s+(-?\d+\.\d+)$} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $corner -format end -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1 -digits 3
  }
  set total 0.0
  set count 0
  foreach {line slack} [regexp -all -inline -line {\s(-\d+\.\d+) \(VIOLATED\)$} $text] {
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst [format %.3f $total] $count]
}

proc report_timing_summary {stage} {
  set file [open $::results/reports/${stage}_slack.rpt w]
  puts $file [format "%-8s %-6s %10s %12s %10s" corner check worst_ns total_ns endpoints]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      lassign [corner_slack $corner $delay] worst total count
      puts $file [format "%-8s %-6s %10s %12s %10d" $corner $check $worst $total $count]
    }
  }
  close $file
  puts [exec cat $::results/reports/${stage}_slack.rpt]
}
