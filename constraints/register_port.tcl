source /opt/signoff/sdc.tcl
set config_clock [at_mean_arrival cfg_clk]

# REQUEST
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config_clock -max $register_budget $register_inputs
set_input_delay {*}$config_clock -min 0 $register_inputs

# ACKNOWLEDGE AND READ DATA
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config_clock -max $register_budget $register_outputs
set_output_delay {*}$config_clock -min 0 $register_outputs
