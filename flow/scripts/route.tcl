set ::clock_tree_built 1
set design_input $::env(FLOW_DIR)/5_1_global_route.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# ANTENNAS
# The technology LEF has no antenna rules, so there is nothing to repair; the check still runs.
check_antennas

# DETAILED ROUTE
# The search is cut off after 30 rounds, so that a few stubborn markers end the run and are
# reported instead of keeping the last rounds going for hours.
detailed_route -output_drc $reports_dir/5_route_drc.rpt -droute_end_iter 30 -verbose 1
check_antennas
write_db $flow_dir/5_route.odb

# VIOLATIONS
set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts "router violations: $markers"

# EXTRACTED TIMING
# Extraction drops the router's patches, so it comes after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/5_route.spef
}
write_slack_table $reports_dir/5_route_timing.txt
report_checks -scenes ss -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
  >> $reports_dir/5_route_timing.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
  >> $reports_dir/5_route_timing.txt
report_clock_skew -setup -digits 1 >> $reports_dir/5_route_timing.txt
report_clock_skew -hold -digits 1 >> $reports_dir/5_route_timing.txt
report_design_area
