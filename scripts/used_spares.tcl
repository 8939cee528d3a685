lassign $argv change output
set used {}
proc eco_connect {inst pin net} {
    if {[regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} $inst]} {
        lappend ::used $inst
    }
}
source $change

set file [open $output w]
puts -nonewline $file [join [lsort -dictionary -unique $used] "\n"][expr {[llength $used] ? "\n" : ""}]
close $file
puts "used spares: [llength [lsort -unique $used]] cells named in $change, in $output"
