# core clock period of the grade
set core_period $::env(CLK_PERIOD_NS)
set clk_period $core_period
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
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# The core's scan ports move data only in shift, at 40 ns, and test_mode is
# static. Here the ports are timed against the core period with the shift
# budget's 8 ns left inside the block, or the whole period where it is shorter,
# which is tighter than shift needs, so no multicycle path is required. The
# delay stays at or above the -min of 0: below it the two would change places,
# and hold would be repaired against an input 0.86 ns ahead of the clock at
# 7.142 ns.
set shift_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set shift_delay [expr {max(0.0, $clk_period - 8.0)}]
set_input_delay {*}$core -max $shift_delay $shift_inputs
set_output_delay {*}$core -max $shift_delay $core_scan_outputs

# scan_en also reaches the jtag_tck flops of chain 7, where its clk-based delay
# sets neither a setup nor a hold case: in shift both clocks come from the
# tester and scan_en is static around them, and sign-off holds it by case
# analysis. Timed against clk, it met jtag_tck 15 ps after a clk edge.
set_false_path -from [get_ports scan_en] -to [get_clocks jtag_tck]

# Hold into the sram pins is repaired with 0.15 ns more margin on the extracted
# wires. Their clock branch is mostly long wire, on which the router's
# extraction read hold up to 0.13 ns better than sign-off's at the fast corner
# (r119), and the pins need 0.3 ns of hold. The layout stages before extraction
# set sram_hold_uncertainty lower, since global routes read these pins about
# 0.1 ns worse than the extraction does (flow/config.tcl).
if {![info exists ::sram_hold_uncertainty]} {
    set ::sram_hold_uncertainty 0.2
}
set_clock_uncertainty -hold $::sram_hold_uncertainty \
    [get_pins -hierarchical {*/A_CLK */B_CLK */A_BIST_CLK */B_BIST_CLK}]

source $here/crossings.tcl
