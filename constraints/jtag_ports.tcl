set test [at_mean_arrival jtag_tck]

# tap inputs
set_input_delay {*}$test -max 10.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# jtag_tdo is launched on the falling edge and the tester samples it on the
# next rising edge, so the budget is counted from the rising edge.
set_output_delay {*}$test -max 10.0 [get_ports jtag_tdo]
set_output_delay {*}$test -min 0.0 [get_ports jtag_tdo]
