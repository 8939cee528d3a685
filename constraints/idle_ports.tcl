# Nothing that arrives on an idle input is captured in this mode, so its
# paths are cut. The mode file says why its ports are idle.
set_false_path -from $idle_inputs
# the tester does not sample an idle output in this mode
set_false_path -to $idle_outputs
