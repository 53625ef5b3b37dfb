# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]

# CONFIGURATION CLOCK
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup $cfg_clk_uncertainty [get_clocks cfg_clk]
set_clock_uncertainty -hold $cfg_clk_uncertainty [get_clocks cfg_clk]

# CROSSINGS
# The clocks are asynchronous. Every path between them ends on the first stage of a two-flop
# synchronizer, or on a held register whose load follows a synchronized level, so its delay is
# bounded (one functional core clock period) instead of being timed against either clock.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Same bound in the other direction, for the request and the held address and write data
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold check across the crossing, because the receiving clock has no fixed phase to the sender
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check across the crossing in the other direction either
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
