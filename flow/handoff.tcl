source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)

# parasitics, with the rules and cut resistances of the routing stage
source flow/rc.tcl
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# functional constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/$design.sdc

# The writer names the slow library on every driving cell, and a session with only
# the fast library loaded can't find it. The name is dropped, so that each corner
# takes the cell from its own library.
set file [open $out/$design.sdc]
set constraints [read $file]
close $file
regsub -all { -library \S+} $constraints {} constraints
set file [open $out/$design.sdc w]
puts -nonewline $file $constraints
close $file

# abstract with the supply taps
# The keep-out's blockages would come out as obstructions on every layer and close the
# corner to the chip, whose monitor sits there. They only kept the block's own cells
# and wires out, so they are removed here. This session writes no database.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_abstract_lef $out/$design.lef
