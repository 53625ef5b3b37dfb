source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# KEY STREAM
set key_inputs [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core_clock -max $key_budget $key_inputs
set_input_delay {*}$core_clock -min 0 $key_inputs
set_output_delay {*}$core_clock -max $key_budget [get_ports key_ready]
set_output_delay {*}$core_clock -min 0 [get_ports key_ready]

# DIGIT STREAM
set digit_inputs [get_ports {digit_valid digit_data[*] digit_prime[*] digit_last}]
set_input_delay {*}$core_clock -max $digit_budget $digit_inputs
set_input_delay {*}$core_clock -min 0 $digit_inputs
set_output_delay {*}$core_clock -max $digit_budget [get_ports digit_ready]
set_output_delay {*}$core_clock -min 0 [get_ports digit_ready]

# RESULT STREAM
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_clock -max $result_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs
set_input_delay {*}$core_clock -max $result_budget [get_ports result_ready]
set_input_delay {*}$core_clock -min 0 [get_ports result_ready]
