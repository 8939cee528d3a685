source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)

# each corner on its own parasitics, so that the port budgets count from the routed clock arrival
dict for {corner name} $corners {
    read_spef -corner $corner $out/${design}_$name.spef
}

# constraints of one mode on the built clock tree
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/${design}_$mode.sdc

# The writer names the slow library on every driving cell, and a session with only
# the fast library loaded can't find it. The name is dropped, so that each corner
# takes the cell from its own library.
set file [open $out/${design}_$mode.sdc]
set constraints [read $file]
close $file
regsub -all { -library \S+} $constraints {} constraints
set file [open $out/${design}_$mode.sdc w]
puts -nonewline $file $constraints
close $file
