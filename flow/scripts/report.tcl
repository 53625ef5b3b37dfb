set stage $::env(STAGE)
set design_input $::env(FLOW_DIR)/$stage.odb
set constraints constraints/ksip_func.sdc
source flow/scripts/setup.tcl
estimate_parasitics -placement

# SLACK
# Functional mode, setup and hold at both corners, from the estimated wires (ideal clocks before
# the tree)
set report $reports_dir/${stage}_timing.txt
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

# WORST PATHS
report_checks -scenes ss -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# AREA
tee -file $reports_dir/${stage}_area.txt -quiet {report_design_area}

# PICTURE
# Supply straps hidden, so that the cells and macros show
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/$stage.png
