set design_input $::env(FLOW_DIR)/3_1_scan.odb
source flow/scripts/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -verbose

# DETAILED PLACEMENT
# No optimize_mirroring: it takes nets of equal length in memory-address order (OpenROAD pull
# request 10573), so two clean builds of one commit mirrored different cells (runs/signoff-5).
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
write_db $flow_dir/3_place.odb
