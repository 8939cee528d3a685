source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)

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
