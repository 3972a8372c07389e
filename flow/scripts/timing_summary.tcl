# Area, worst slacks, limit violators and the worst paths at both corners, into the
# report that the caller has opened.
proc report_timing_summary {setup_paths args} {
  puts "\ndesign area"
  report_design_area
  puts "\nsetup, slow"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "\nhold, fast"
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count $setup_paths -corner slow {*}$args -digits 1
  report_checks -path_delay min -group_path_count 3 -corner fast -digits 1
}
