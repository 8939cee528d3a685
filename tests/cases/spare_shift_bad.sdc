# deliberate test bug: a hold uncertainty of 2 ns, which no chain hop meets
set_clock_uncertainty -hold 2.0 [all_clocks]
