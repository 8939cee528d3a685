source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)

# parasitics, with the rules and cut resistances of the routing stage
source flow/rc.tcl
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/log/$design.spef

# The extraction rules are nominal only. Each corner's file scales the capacitance
# through its unit, by the factor that sign-off gives that corner, so the chip times
# the block on the parasitics that it was signed off with.
set file [open $out/log/$design.spef]
set parasitics [read $file]
close $file
foreach {name scale} $::env(SPEF_CORNERS) {
    if {![regsub {\n\*C_UNIT 1 PF\n} $parasitics "\n*C_UNIT $scale PF\n" scaled]} {
        error "$out/log/$design.spef has no *C_UNIT 1 PF line to scale"
    }
    set file [open $out/${design}_$name.spef w]
    puts -nonewline $file $scaled
    close $file
}
unset parasitics scaled

# abstract with the supply taps
# The keep-out's own blockages reach TopMetal2, which belongs to the chip, so they
# are removed. Every layer that the block uses is then closed over the whole die,
# keep-out included, and TopMetal2 stays free. This session writes no database.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_abstract_lef -bloat_occupied_layers $out/$design.lef
