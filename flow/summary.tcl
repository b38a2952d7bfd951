# Stage summary

# Find the worst slack at one corner from the endpoint report
proc corner_slack {corner delay} {
  sta::redirect_string_begin
  report_checks -corner $corner -path_delay $delay -format end -group_path_count 1 -digits 3
  set text [sta::redirect_string_end]
  set worst {}
  foreach {match slack} [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write a stage's slack, area and added cells, one figure a line
proc write_summary {stage args} {
  set results $::results
  set summary [open $results/${stage}_summary.rpt w]
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $summary "setup_wns_ns $name [corner_slack $name max]"
    puts $summary "hold_wns_ns $name [corner_slack $name min]"
  }
  sta::redirect_string_begin
  report_tns -digits 3
  report_design_area
  set text [sta::redirect_string_end]
  regexp {tns max (\S+)} $text -> tns
  regexp {Design area (\S+) um\^2 (\S+)% utilization} $text -> area utilization
  puts $summary "setup_tns_ns $tns"
  puts $summary "design_area_um2 $area"
  puts $summary "utilization_pct $utilization"
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  foreach {key value} $args {
    puts $summary "$key $value"
  }
  close $summary
  puts "Summary: $results/${stage}_summary.rpt"
}
