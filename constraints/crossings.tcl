# mbist request, tck to clk
set request [get_pins u_tap.request*/CLK]
set request_sync [get_pins u_mbist.u_request_sync.meta*/D]
# The request level enters a two-flop synchronizer in the controller, so only
# its wire is bounded, to one core period. The clocks are unrelated, so no hold
# check applies.
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_sync
# asynchronous crossing into the request synchronizer, see the bound above
set_false_path -hold -from $request -to $request_sync

# mbist acknowledge and done, clk to tck
set handshake [get_pins {u_mbist.ack_q*/CLK u_mbist.done_q*/CLK}]
set status_sync [get_pins u_tap.u_status_sync.meta*/D]
# Acknowledge and done enter a two-flop synchronizer in the tap. The bound of
# one core period keeps their wires short, well inside the seven core periods
# by which done falls before the acknowledge rises, so the pair keeps its
# order. No hold check applies between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from $handshake -to $status_sync
# asynchronous crossing into the status synchronizer, see the bound above
set_false_path -hold -from $handshake -to $status_sync

# mbist fail flags, clk to tck
set fail_flags [get_pins u_mbist.fail_q*/CLK]
set status_copy [get_pins u_tap.status*/D]
# The fail flags change only as done rises and are copied two tck edges after
# the synchronized done is first seen at 1. One core period keeps them inside
# that.
set_max_delay $core_period -ignore_clock_latency -from $fail_flags -to $status_copy
# quasi-static flags copied on the synchronized done edge, see the bound above
set_false_path -hold -from $fail_flags -to $status_copy

# core reset
# rst_n is asynchronous. Assertion must reach every reset pin that it drives
# (the reset synchronizer, or every flop through the test bypass) within one
# core period. Its release is synchronized in function and mbist, and the
# tester holds it steady while shifting and capturing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# asynchronous reset, no removal check against either clock
set_false_path -hold -from [get_ports rst_n]

# tap reset
# jtag_trst_n is asynchronous and resets the tap flops directly, as IEEE 1149.1
# asks, so it has no synchronizer. Its wire is bounded to the 10 ns budget of
# the other jtag pins.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
# asynchronous reset, no removal check against jtag_tck
set_false_path -hold -from [get_ports jtag_trst_n]
