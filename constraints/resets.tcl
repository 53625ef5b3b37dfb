# RESETS
# rst_n and cfg_rst_n are asynchronous at the pins and enter reset synchronizers, or in test mode
# the reset bypass. They have no clock to be timed against, so the pin-to-register delay is bounded.
set_max_delay $reset_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Hold has no meaning for an asynchronous pin
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
