# Slack summaries shared by the back-end stages
proc report_corners {label} {
  foreach view_corner $::corners {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $view_corner \
      [sta::worst_slack -max -corner $view_corner] [sta::total_negative_slack -max -corner $view_corner] \
      [sta::worst_slack -min -corner $view_corner] [sta::total_negative_slack -min -corner $view_corner]]
  }
}

# Worst setup or hold slack over the corners
proc worst_slack_ps {} {
  set worst 1e9
  foreach view_corner $::corners {
    set worst [expr {min($worst, [sta::worst_slack -max -corner $view_corner], [sta::worst_slack -min -corner $view_corner])}]
  }
  return $worst
}

# Worst paths at each corner and the limit checks, appended to a report
proc report_paths {report} {
  foreach view_corner $::corners {
    report_checks -corner $view_corner -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
    report_checks -corner $view_corner -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
