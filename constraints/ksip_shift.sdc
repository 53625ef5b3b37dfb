# SCAN SHIFT MODE
set clk_period 10000
set clk_setup_uncertainty 30
set clk_hold_uncertainty 8
set cfg_clk_period 10000
set cfg_clk_uncertainty 100
set crossing_delay 1000
set reset_delay 1000
set port_driver BUFx2_ASAP7_75t_R
set port_load 4
set key_budget 500
set digit_budget 400
set result_budget 450
set register_budget 1600
set scan_budget 3000

source constraints/clocks.tcl
source constraints/derates.tcl

# Every pin of the clock trees stays under 60 ps of slew, at every corner
set_max_transition -clock_path 60 [all_clocks]

# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on through the test, so the resets come straight from their pins
set_case_analysis 1 [get_ports scan_mode]

source constraints/boundary.tcl
source constraints/resets.tcl
source constraints/stream_ports.tcl
source constraints/register_port.tcl
source constraints/test.tcl
