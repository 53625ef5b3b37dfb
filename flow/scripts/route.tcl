set ::clock_tree_built 1
set design_input $::env(FLOW_DIR)/4_cts.odb
source flow/scripts/setup.tcl
source flow/scripts/slack_table.tcl
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Cell pins are on M1 and are reached by vias only. M8 and M9 carry the power grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# M2 also carries the pin access of the dense standard cells
set_global_routing_layer_adjustment M2 0.35

# GLOBAL ROUTE
# global_route stops with an error when overflow remains, so detailed routing never starts on a
# congested guide set.
pin_access
global_route -congestion_report_file $reports_dir/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_slack_table $reports_dir/5_global_route_before_repair.txt

# REPAIR ON GLOBAL ROUTE
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 20 -max_buffer_percent 40 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_slack_table $reports_dir/5_global_route_timing.txt
write_db $flow_dir/5_1_global_route.odb

# Detailed routing takes most of the run, so it is not started while setup is far off
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < -50} {
  report_checks -scenes ss -path_delay max -group_path_count 20 -sort_by_slack -digits 1 \
    > $reports_dir/5_global_route_paths.txt
  error "setup is worse than -50 ps after global route, see $reports_dir/5_global_route_paths.txt"
}

# ANTENNAS
# The technology LEF has no antenna rules, so there is nothing to repair; the check still runs.
check_antennas

# DETAILED ROUTE
# The search is cut off after 30 rounds, so that a few stubborn markers end the run and are
# reported instead of keeping the last rounds going for hours.
detailed_route -output_drc $reports_dir/5_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -droute_end_iter 30 -verbose 1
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
