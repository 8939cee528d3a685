source flow/config.tcl
source flow/libraries.tcl
read_def $::env(DEF)

save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
