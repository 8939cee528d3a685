source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)

# The keep-out's own blockages reach TopMetal2, which belongs to the chip, so they
# are removed, and TopMetal2 stays free. This session writes no database.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
file mkdir $out/log
write_abstract_lef -bloat_occupied_layers $out/log/$design.closed.lef

# keep-out open on every layer
# The writer closes each layer that the block uses with one rectangle over the whole die. That
# rectangle is written again as two that leave the keep-out square open, so that the chip can
# place its monitor there and route to it on any layer.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y [expr {[$die yMin] + round($keepout_size * $dbu)}]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set open_boxes [list \
    [list [$die xMin] [$die yMin] $keepout_x [$die yMax]] \
    [list $keepout_x $keepout_y [$die xMax] [$die yMax]]]

set file [open $out/log/$design.closed.lef]
set closed [split [read $file] \n]
close $file
set abstract {}
set inside 0
set layers {}
foreach line $closed {
    if {$line eq "  OBS"} {
        set inside 1
    } elseif {$inside && $line eq "  END"} {
        set inside 0
    } elseif {$inside && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        lappend layers $layer
    } elseif {$inside && [regexp {^(\s+)RECT\s+(.*\S)\s*;$} $line -> indent values]} {
        if {[lmap value $values {expr {round($value * $dbu)}}] ne $die_box} {
            error "obstruction $values on $layer is not the whole die"
        }
        foreach box $open_boxes {
            set microns [lmap value $box {format %.11g [expr {$value / double($dbu)}]}]
            lappend abstract "${indent}RECT  $microns ;"
        }
        continue
    } elseif {$inside} {
        error "obstruction line that this script does not read: $line"
    }
    lappend abstract $line
}
if {$layers eq {}} {
    error "the abstract has no obstruction"
}

set file [open $out/$design.lef w]
puts -nonewline $file [join $abstract \n]
close $file
puts "abstract: obstructions on $layers, each open over the [format %g $keepout_size] um keep-out"
