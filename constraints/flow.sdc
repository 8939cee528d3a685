set clk_period 8.695
set here [file dirname [info script]]

source $here/clocks.tcl

# test_mode and scan_en stay free here, so that placement and repair see the
# shift paths and the reset bypass as well as the functional paths.

source $here/environment.tcl
source /opt/signoff/sdc.tcl
source $here/core_ports.tcl
source $here/jtag_ports.tcl
source $here/scan_ports.tcl

# test_mode only changes between test sessions
set_input_delay {*}$core -max 8.0 [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# The core's scan ports move data only in shift, at 40 ns, and test_mode is
# static. Four core periods stand in for the shift period, and hold stays on
# the launch edge, so repair fixes hold on the shift paths without chasing
# setup that shift never sees.
set shift_rate_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_multicycle_path 4 -setup -from $shift_rate_inputs
# shift rate of the core's scan inputs, see the setup multicycle above
set_multicycle_path 3 -hold -from $shift_rate_inputs
# shift rate of the core's scan outputs, as for the inputs
set_multicycle_path 4 -setup -to $core_scan_outputs
# shift rate of the core's scan outputs, hold on the launch edge
set_multicycle_path 3 -hold -to $core_scan_outputs

source $here/crossings.tcl
