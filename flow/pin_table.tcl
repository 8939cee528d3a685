# Reader of the committed pin table (flow/pin_table.tsv): a dict of the pins by port, each with
# direction, status, layer and box, a dict of the port cells by port, each a list of instance,
# master, x, y, orientation and pin, and a dict of the port wires by port, each a list of paths of
# layer, wire type, rule and items. Places are in database units.
proc read_pin_table {path} {
    set pins {}
    set port_cells {}
    set port_wires {}
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            pin {
                if {[llength $fields] != 9} {
                    error "$path:$number: a pin row has 9 fields"
                }
                dict set pins [lindex $fields 1] [lrange $fields 2 end]
            }
            cell {
                if {[llength $fields] != 8} {
                    error "$path:$number: a cell row has 8 fields"
                }
                dict lappend port_cells [lindex $fields 1] [lrange $fields 2 end]
            }
            wire {
                if {[llength $fields] != 7} {
                    error "$path:$number: a wire row has 7 fields"
                }
                dict lappend port_wires [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 4] [lindex $fields 5] \
                    [lmap item [split [lindex $fields 6] ";"] {string trim $item}]]
            }
            default {
                error "$path:$number: unknown row [lindex $fields 0]"
            }
        }
    }
    close $file
    if {[dict size $pins] == 0} {
        error "$path holds no pins"
    }
    return [list $pins $port_cells $port_wires]
}
