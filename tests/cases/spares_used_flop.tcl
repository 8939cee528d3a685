# a change that uses a spare flop: its data input leaves the tie-low for the module's tie-high
eco_connect spare_65_flop_0 D spare_65_high_0
