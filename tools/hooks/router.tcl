# the tree builder spends skew on timing unless a bound is given
lappend clock_tree_options -max_skew $clock_max_skew

# The router holds to the clock layers only the clock nets that reach no register, and it counts a
# clock gate's clock pin as a register's, so the nets into the gates are given those layers by name.
proc keep_to_clock_layers {nets} {
    global clock_layers
    set_net_routing -layers [join $clock_layers -] [lmap net $nets {get_nets [$net getName]}]
}
