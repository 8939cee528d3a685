# Each port's net takes the routed wire of release 2.0 from the pin table
# before global routing, since its pin and cells stand where they stood there. The wire, and with
# it the antenna figures of the pin in the abstract, then stays release 2.0's. Written as FIXED
# wiring, since the detailed router reroutes a ROUTED wire that it finds in its way. Needs $block.
source flow/pin_table.tcl
lassign [read_pin_table $pin_table] - - table_wires
set tech [[ord::get_db] getTech]
set written 0
dict for {port paths} $table_wires {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "$pin_table has a wire for $port, which is no port here"
    }
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        lassign $path layer_name type rule_name items
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "$port: no layer $layer_name"
        }
        set type FIXED
        if {$rule_name eq "-"} {
            $encoder newPath $layer $type
        } else {
            set rule [$block findNonDefaultRule $rule_name]
            if {$rule eq "NULL" || [$rule getLayerRule $layer] eq "NULL"} {
                error "$port: no rule $rule_name on $layer_name"
            }
            $encoder newPath $layer $type [$rule getLayerRule $layer]
        }
        foreach item $items {
            set words [split $item " "]
            switch [lindex $words 0] {
                point { $encoder addPoint [lindex $words 1] [lindex $words 2] }
                point_ext { $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3] }
                tech_via {
                    set via [$tech findVia [lindex $words 1]]
                    if {$via eq "NULL"} {
                        error "$port: no technology via [lindex $words 1]"
                    }
                    $encoder addTechVia $via
                }
                via {
                    set via [$block findVia [lindex $words 1]]
                    if {$via eq "NULL"} {
                        error "$port: no via [lindex $words 1]"
                    }
                    $encoder addVia $via
                }
                rect { $encoder addRect {*}[lrange $words 1 4] }
                default { error "$port: unknown wire item $item" }
            }
        }
    }
    $encoder end
    incr written
}
puts "ports: the wires of $written port nets written from $pin_table"
