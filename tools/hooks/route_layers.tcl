# laypnr holds a net to a layer range through global and detailed routing
# and repair; OpenROAD's commands can do that only for clock nets.
if {[llength $::long_reset_nets]} {
    set_net_routing -layers met3-met4 [get_nets $::long_reset_nets]
}
