# core clock period of the grade, for the crossings' bounds
set core_period $::env(CLK_PERIOD_NS)
# shift runs at the tester's 25 MHz in every grade
set clk_period 40.0
set here [file dirname [info script]]

source $here/clocks.tcl

# scan: rst_n bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# shift: flops load their scan inputs
set_case_analysis 1 [get_ports scan_en]

source $here/environment.tcl
source /opt/signoff/sdc.tcl
source $here/core_ports.tcl
source $here/jtag_ports.tcl
source $here/scan_ports.tcl

# every flop takes its scan input, and the functional outputs are not sampled
set functional_ports [get_ports {cc_rx_* act_* sec_fault* prot_* cfg_* acf_*}]
set idle_inputs [get_ports -filter "direction == input" $functional_ports]
set idle_outputs [get_ports -filter "direction == output" $functional_ports]
source $here/idle_ports.tcl

source $here/crossings.tcl
