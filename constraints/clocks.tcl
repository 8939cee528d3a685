# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test clock
create_clock -name jtag_tck -period 40.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.26 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [get_clocks jtag_tck]

# The two clocks are asynchronous but get no clock group. Every crossing is
# bounded by name, so one that is not named is still timed and shows up.
