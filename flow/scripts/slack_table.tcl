# Worst and total slack of setup and hold at both corners, in ps
proc write_slack_table {report} {
  set channel [open $report w]
  puts $channel "corner check     worst (ps)      total (ps)"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      puts $channel [format "%-6s %-5s %12.1f %15.1f" $corner [dict get {max setup min hold} $check] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
    }
  }
  close $channel
  puts [exec cat $report]
}
