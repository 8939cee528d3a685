# core clock period of the grade
set core_period $::env(CLK_PERIOD_NS)
set clk_period $core_period
set here [file dirname [info script]]

source $here/clocks.tcl

# mbist: reset synchronizer in use, no scan
set_case_analysis 0 [get_ports test_mode]
# mbist: flops load their data inputs
set_case_analysis 0 [get_ports scan_en]
# The controller's memory enable stays 1 from the start of a run to the end
# of its clear, so the collars' gating is timed as a running march sees it.
set_case_analysis 1 [get_pins u_mbist.en_q*/Q]

source $here/environment.tcl
source /opt/signoff/sdc.tcl
source $here/core_ports.tcl
source $here/jtag_ports.tcl
source $here/scan_ports.tcl

# scan_en is 0, so no flop takes scan_in, and scan_out is read only in shift
set idle_inputs [get_ports scan_in*]
set idle_outputs [get_ports scan_out*]
source $here/idle_ports.tcl

source $here/crossings.tcl
