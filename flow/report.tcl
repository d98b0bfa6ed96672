# Slack summaries shared by the back-end stages
proc report_corners {label} {
  foreach view_corner $::corners {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $view_corner \
      [sta::worst_slack -max -corner $view_corner] [sta::total_negative_slack -max -corner $view_corner] \
      [sta::worst_slack -min -corner $view_corner] [sta::total_negative_slack -min -corner $view_corner]]
  }
}

proc worst_slack_ps {} {
  set worst 1e9
  foreach view_corner $::corners {
    set worst [expr {min($worst, [sta::worst_slack -max -corner $view_corner], [sta::worst_slack -min -corner $view_corner])}]
  }
  return $worst
}
