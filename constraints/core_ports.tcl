set core [at_mean_arrival clk]

# west edge: cc receive and actions
set west_inputs [get_ports {cc_rx_valid cc_rx_data* act_ready}]
set west_outputs [get_ports {cc_rx_ready act_valid act_data*}]
set_input_delay {*}$core -max 3.5 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 3.5 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# north edge: section status and protection commands
set north_inputs [get_ports {sec_fault* prot_ready}]
set north_outputs [get_ports {prot_valid prot_data*}]
set_input_delay {*}$core -max 4.7 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 4.7 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# south edge: configuration
set config_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_in_sop cfg_in_eop cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_sop cfg_out_eop}]
set_input_delay {*}$core -max 4.3 $config_inputs
set_input_delay {*}$core -min 0.0 $config_inputs
set_output_delay {*}$core -max 4.3 $config_outputs
set_output_delay {*}$core -min 0.0 $config_outputs

# south edge: ac faults
set_input_delay {*}$core -max 3.9 [get_ports acf_ready]
set_input_delay {*}$core -min 0.0 [get_ports acf_ready]
set_output_delay {*}$core -max 3.9 [get_ports {acf_valid acf_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {acf_valid acf_data*}]
