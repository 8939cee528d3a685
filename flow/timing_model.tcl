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

# functional constraints as handed off, without the driving cells
# A driving cell on the clock port would be counted into every arc of the model,
# and the chip's own driver would then be counted twice.
set out $::env(STAGE_DIR)
set file [open $::env(SDC)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set model_sdc $out/log/model_$name.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $model_sdc

write_timing_model -corner $corner -library_name ${design}_$name -cell_name $design $::env(MODEL)

# routed figures of the same arcs
# Every port gets a zero delay on the clock of its paths, and uncertainty is left
# out, as in the model. Setup and hold are read with the signed-off derates and
# again without them, and clock-to-output and clock latency without them.
set table [open $out/log/routed_$name.tsv w]
puts $table "kind\tderate\tname\tvalue\tclock\tthrough"
set_clock_uncertainty 0 [all_clocks]

proc worst_path {direction port delay} {
    set paths [find_timing_paths -$direction $port -path_delay $delay]
    if {[llength $paths] == 0} {
        return ""
    }
    return [lindex $paths 0]
}

set timed {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
        set path [worst_path from $port max]
        set delay set_input_delay
    } else {
        set path [worst_path to $port max]
        set delay set_output_delay
    }
    if {$path eq ""} {
        continue
    }
    set clock [get_property $path [expr {$delay eq "set_input_delay" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$clock eq "" || [get_name $clock] ne "clk" || [get_name $port] eq "clk"} {
        continue
    }
    $delay 0 -clock $clock $port
    lappend timed $port
}

foreach derate {ocv nominal} {
    if {$derate eq "nominal"} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
    }
    foreach port $timed {
        set port_name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set path [worst_path from $port max]
            set clock [get_property $path endpoint_clock]
            set setup [expr {[get_property $clock period] - [get_property $path slack]}]
            puts $table [format "setup\t%s\t%s\t%.5f\t%s\t%s" $derate $port_name $setup [get_name $clock] \
                [get_full_name [get_property $path endpoint]]]
            set path [worst_path from $port min]
            if {$path ne ""} {
                puts $table [format "hold\t%s\t%s\t%.5f\t%s\t%s" $derate $port_name [expr {-[get_property $path slack]}] \
                    [get_name [get_property $path endpoint_clock]] [get_full_name [get_property $path endpoint]]]
            }
        } else {
            foreach delay {max min} {
                set path [worst_path to $port $delay]
                puts $table [format "output_$delay\t%s\t%s\t%.5f\t%s\t%s" $derate $port_name [get_property $path arrival] \
                    [get_name [get_property $path startpoint_clock]] [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}

# clock latency at the register and macro clock pins of the rising edge, without derates
foreach clock [all_clocks] {
    set flops {}
    set srams {}
    set latest {}
    set earliest {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend latest $late
        lappend earliest $early
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            lappend srams [get_full_name $pin] $late
        } else {
            lappend flops $late
        }
    }
    set clock_name [get_name $clock]
    puts $table [format "insertion_max\tnominal\t%s\t%.5f\t%s\t%d pins" $clock_name [tcl::mathfunc::max {*}$latest] $clock_name [llength $latest]]
    puts $table [format "insertion_min\tnominal\t%s\t%.5f\t%s\t%d pins" $clock_name [tcl::mathfunc::min {*}$earliest] $clock_name [llength $earliest]]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $table [format "flop_mean\tnominal\t%s\t%.5f\t%s\t%d flops" $clock_name $mean $clock_name [llength $flops]]
    foreach {pin late} $srams {
        puts $table [format "sram_lead\tnominal\t%s\t%.5f\t%s\t%s" $clock_name [expr {$mean - $late}] $clock_name $pin]
    }
}
close $table
