source flow/config.tcl

# One corner is loaded in each session. With both loaded, a fast model can take
# the slow clock-to-output delays, which would hide hold misses at the chip.
set name $::env(CORNER)
set corner [lindex [dict filter $corners value $name] 0]
if {$corner eq ""} {
    error "corner $name is not one of [dict values $corners]"
}
set corners [dict create $corner $name]
source flow/libraries.tcl

read_db $::env(INPUT)
read_spef $::env(SPEF)

# functional constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out $::env(STAGE_DIR)
write_timing_model -corner $corner -library_name ${design}_$name -cell_name $design $out/${design}_$name.lib
