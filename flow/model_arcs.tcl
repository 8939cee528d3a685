source flow/config.tcl

# one corner in the session, as for the model
set name $::env(CORNER)
set corner [lindex [dict filter $corners value $name] 0]
if {$corner eq ""} {
    error "corner $name is not one of [dict values $corners]"
}
set corners [dict create $corner $name]
source flow/libraries.tcl

read_def $::env(DEF)

# setup, hold and clock-to-output arcs of the model, by port, clock and type
set file [open $::env(MODEL)]
set model [read $file]
close $file
set arcs {}
foreach line [split $model \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
        set clock ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (setup_rising|setup_falling|hold_rising|hold_falling|rising_edge|falling_edge);} $line -> type]} {
        dict set arcs [list $port $clock $type] 1
    }
}
unset model
if {![dict size $arcs]} {
    error "$::env(MODEL) holds no setup, hold or clock-to-output arc"
}

# The model's constraints, without the port delays and without the exceptions on
# ports. The model keeps clocked arcs for the reset ports, which the constraints
# bound by set_max_delay, and for the idle scan outputs, which they cut. Those
# exceptions are left out so that the same arcs are timed, and their ports are marked.
set file [open $::env(SDC)]
set constraints [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set excepted {}
foreach statement [split $constraints \n] {
    if {[regexp {^(set_input_delay|set_output_delay) } $statement]} {
        continue
    }
    if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) .*get_ports} $statement]} {
        foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] {
            dict set excepted $port 1
        }
        continue
    }
    lappend kept $statement
}
set session_sdc $::env(STAGE_DIR)/log/arcs_$name.sdc
set file [open $session_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $session_sdc
puts "arcs: [dict size $arcs] arcs of the model; exceptions left out on [join [dict keys $excepted]]"

# each port at zero delay on the clock of its arcs, without uncertainty, as in the model
set_clock_uncertainty 0 [all_clocks]
foreach arc [dict keys $arcs] {
    lassign $arc port clock type
    if {[string match *_edge $type]} {
        set_output_delay 0 -clock $clock [get_ports $port] -add_delay
    } elseif {![info exists given($port)]} {
        set_input_delay 0 -clock $clock [get_ports $port]
        set given($port) $clock
    } elseif {$given($port) ne $clock} {
        error "$port has arcs on $given($port) and $clock"
    }
}

read_spef $::env(SPEF)

proc worst {side args} {
    lindex [find_timing_paths -path_delay $side {*}$args] 0
}

proc row {table type side port clock point load value span through} {
    lassign $point clock_slew input_slew
    puts $table [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.5f\t%.5f\t%d\t%s" $type $side $port $clock \
        $clock_slew $input_slew $load $value $span [dict exists $::excepted $port] $through]
}

# slews and loads of the comparison, chosen from the model's tables
set points {}
set file [open $::env(POINTS)]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lappend points [split $line \t]
}
close $file
set loads {}
set file [open $::env(LOADS)]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    set fields [split $line \t]
    dict set loads [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {![llength $points] || ![dict size $loads]} {
    error "no points in $::env(POINTS) or no loads in $::env(LOADS)"
}

set clock_ports {}
foreach arc [dict keys $arcs] {
    dict set clock_ports [lindex $arc 1] 1
}
set clock_ports [get_ports [dict keys $clock_ports]]
set data_ports {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] < 0} {
        lappend data_ports $port
    }
}

proc apply_slews {point} {
    lassign $point clock_slew input_slew
    set_input_transition $clock_slew $::clock_ports
    set_input_transition $input_slew $::data_ports
}

# The timer keeps the reduced parasitics of an output's net when set_load changes the
# port's load after a timing update, so the driver's delay does not follow the load. It
# stayed at the old load, or beyond the net's own capacitance counted the load without
# the wire. The parasitics are read again after every change of loads, which gives the
# figures of a session that set those loads before it first timed the design.
set loaded ""
proc apply_loads {step} {
    if {$step eq $::loaded} {
        return
    }
    dict for {port values} $::loads {
        set_load -pin_load [lindex $values $step] [get_ports $port]
    }
    read_spef $::env(SPEF)
    set ::loaded $step
}

proc port_load {port step} {
    if {![dict exists $::loads $port]} {
        return 0.0
    }
    lindex [dict get $::loads $port] $step
}

# Setup and hold carry the signed-off derates, as in the model, and count from the
# capture edge at the clock pin. Clock-to-output and the clock latency are nominal, and
# count from the launch edge. The span is the sum of the data and clock delays of the arc.
set table [open $::env(OUT) w]
puts $table "# layout $::env(DEF)"
puts $table "# parasitics $::env(SPEF)"
puts $table "type\tside\tport\tclock\tclock_slew\tinput_slew\tload\tvalue\tspan\texcepted\tthrough"
foreach point $points {
    apply_slews $point
    foreach arc [lsort [dict keys $arcs]] {
        lassign $arc port clock type
        if {[string match *_edge $type]} {
            continue
        }
        set edge [expr {[string match *falling $type] ? "fall" : "rise"}]
        set side [expr {[string match setup* $type] ? "max" : "min"}]
        set path [worst $side -from [get_ports $port] -${edge}_to [get_clocks $clock]]
        if {$path eq ""} {
            continue
        }
        set data [$path data_arrival_time]
        set latency [$path target_clk_delay]
        if {$side eq "max"} {
            set value [expr {$data + [$path margin] - $latency}]
        } else {
            set value [expr {$latency + [$path margin] - $data}]
        }
        row $table $type $side $port $clock $point 0.0 [expr {$value * 1e9}] [expr {($data + $latency) * 1e9}] \
            [get_full_name [get_property $path endpoint]]
    }
    puts "arcs: setup and hold at clock slew [lindex $point 0] ns and input slew [lindex $point 1] ns"
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach point [lsort -integer -index 2 $points] {
    apply_loads [lindex $point 2]
    apply_slews $point
    foreach arc [lsort [dict keys $arcs]] {
        lassign $arc port clock type
        if {![string match *_edge $type]} {
            continue
        }
        set clock_object [get_clocks $clock]
        set edge [expr {$type eq "falling_edge" ? "fall" : "rise"}]
        set launch [lindex [$clock_object waveform] [expr {$edge eq "rise" ? 0 : 1}]]
        set load [port_load $port [lindex $point 2]]
        foreach side {max min} {
            set path [worst $side -${edge}_from $clock_object -to [get_ports $port]]
            if {$path eq ""} {
                continue
            }
            set value [expr {([$path data_arrival_time] - $launch) * 1e9}]
            row $table $type $side $port $clock $point $load $value $value [get_full_name [get_property $path startpoint]]
        }
    }

    # clock latency at the register and macro clock pins of the rising edge
    foreach clock [all_clocks] {
        set latest {}
        set earliest {}
        foreach pin [all_registers -clock_pins -rise_clock $clock] {
            lappend latest [get_property $pin arrival_max_rise]
            lappend earliest [get_property $pin arrival_min_rise]
        }
        set clock_name [get_name $clock]
        set count "[llength $latest] pins"
        set value [tcl::mathfunc::max {*}$latest]
        row $table max_clock_tree_path max $clock_name $clock_name $point 0.0 $value $value $count
        set value [tcl::mathfunc::min {*}$earliest]
        row $table min_clock_tree_path min $clock_name $clock_name $point 0.0 $value $value $count
    }
    puts "arcs: clock-to-output at clock slew [lindex $point 0] ns and load step [lindex $point 2]"
}
close $table
