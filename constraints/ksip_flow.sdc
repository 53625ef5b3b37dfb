# IMPLEMENTATION CONSTRAINTS
# The functional numbers with scan_en and scan_mode left free, so that placement and repair also
# see the chain hops (hold) and the reset bypass. Shift runs at a tenth of the core clock, so the
# scan ports take no budget here and only need their nets buffered and held.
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
set scan_budget 0

source constraints/clocks.tcl
source constraints/derates.tcl
source constraints/boundary.tcl
source constraints/resets.tcl
source constraints/stream_ports.tcl
source constraints/register_port.tcl
source constraints/test.tcl

# scan_mode is static for a whole test and only selects the reset source, so it is not timed
set_false_path -from [get_ports scan_mode]
