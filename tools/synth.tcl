set netlist [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# scan flops come in after the floorplan, so synthesis maps to plain flops only
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}

# registers stay as written, with their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top congo_fpe {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Operators are built as release 4.0's synthesis built them, where they are the same and lead to
# the same registers and ports (tools/synth_choices.txt). With SYNTH_CHOICES_OUT set, the run
# follows no record and writes its own there instead (make synth-choices).
if {[info exists ::env(SYNTH_CHOICES_OUT)]} {
    set like {}
} else {
    set like [list -like [file join [file dirname [info script]] synth_choices.txt]]
}

# stages of the mapping, which guide the equivalence check
synthesize -stages [file join [file dirname $netlist] stages] {*}$like
report_results
stat
write_netlist $netlist
if {[info exists ::env(SYNTH_CHOICES_OUT)]} {
    report_choices > $::env(SYNTH_CHOICES_OUT)
}
