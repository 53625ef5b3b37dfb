# FUNCTIONAL MODE
set clk_period 1000
set clk_setup_uncertainty 30
set clk_hold_uncertainty 8
set cfg_clk_period 4000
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

# Scan is off in the functional mode, so the shift paths are not timed
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in the functional mode
set_case_analysis 0 [get_ports scan_mode]

source constraints/boundary.tcl
source constraints/resets.tcl
source constraints/stream_ports.tcl
source constraints/register_port.tcl
source constraints/test.tcl

# The tester drives scan_in in the shift mode only. The scan flops' SI arcs ignore scan_en, so the
# chain inputs would otherwise be timed at the core clock against their shift budget.
set_false_path -from [get_ports {scan_in[*]}]
# The tester reads scan_out in the shift mode only, so the last flop of each chain is not timed to it here
set_false_path -to [get_ports {scan_out[*]}]
