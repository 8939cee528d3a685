source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc extracted_slack {endpoint} {
    global platform_dir out
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $out/splice.spef
    read_spef $out/splice.spef
    return [get_property [find_timing_paths -to $endpoint -path_delay max -corner slow] slack]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# worst setup endpoint of the walker at the slow corner, on the extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/splice.spef
read_spef $out/splice.spef
set endpoint {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[string match u_walker* [get_full_name $pin]]} {
        set endpoint $pin
        break
    }
}
if {$endpoint eq {}} {
    error "no walker endpoint among the worst paths"
}
set endpoint_name [get_full_name $endpoint]
set slack_before [extracted_slack $endpoint]

# the net into that endpoint, and the spare buffer of the module nearest to it
regexp {^(.*)/([^/]+)$} $endpoint_name -> inst_name pin_name
set sink [[$block findInst $inst_name] findITerm $pin_name]
set net [$sink getNet]
lassign [centre [[$sink getInst] getBBox]] sink_x sink_y
set modules {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> module]} {
        dict lappend modules $module $inst
    }
}
set nearest {}
set nearest_distance inf
dict for {module insts} $modules {
    set boxes [lmap inst $insts {$inst getBBox}]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2.0}]
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / $dbu}]
    if {$distance < $nearest_distance} {
        set nearest $module
        set nearest_distance $distance
    }
}
set spare [$block findInst ${nearest}_buf_0]
if {$spare eq "NULL"} {
    error "module $nearest has no buffer"
}
lassign [centre [$spare getBBox]] spare_x spare_y
set spare_distance [expr {(abs($spare_x - $sink_x) + abs($spare_y - $sink_y)) / $dbu}]

# Splice in metal alone: the spare buffer's input leaves its tie and takes the net, and the
# endpoint moves to the buffer's output. No cell moves or changes.
set input [$spare findITerm A]
set tie [$input getNet]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect $net
set spliced [odb::dbNet_create $block spare_splice]
[$spare findITerm X] connect $spliced
$sink disconnect
$sink connect $spliced

global_route -start_incremental
foreach changed [list $net $tie $spliced] {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt
set violations [expr {[file exists $out/drc.rpt] ? [llength [regexp -all -inline {violation type} [exec cat $out/drc.rpt]]] : 0}]

set slack_after [extracted_slack [get_pins $endpoint_name]]
set report [open $out/splice.rpt w]
puts $report [format "endpoint %s, net %s" $endpoint_name [$net getName]]
puts $report [format "spare %s (%s), %.1f um from the endpoint, module %s %.1f um" [$spare getName] \
    [[$spare getMaster] getName] $spare_distance $nearest $nearest_distance]
puts $report [format "slow corner, extracted: slack %.3f ns before, %.3f ns after, %.3f ns added" \
    $slack_before $slack_after [expr {$slack_before - $slack_after}]]
puts $report [format "routing violations after the splice: %d" $violations]
close $report
puts [exec cat $out/splice.rpt]

write_db $out/$design.odb
