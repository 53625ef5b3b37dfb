# SCAN ENABLE AND CHAINS 0 TO 7
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# CHAIN 8
set_input_delay {*}$config_clock -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config_clock -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[8]}]
