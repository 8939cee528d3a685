source $platform_dir/setRC.tcl

# The platform's via figures are a tenth of the technology LEF's, which sign-off extracts with.
# With them a via stack on a long clock branch read 0.25 ns early at the fast corner.
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
