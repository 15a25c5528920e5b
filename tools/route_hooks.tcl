# ============================================================================
# route_hooks.tcl : router commands called by the routing stages
# ============================================================================

# Layer range of the given nets. The router's own per-net setting is kept by
# global and detailed routing alike; only the ways into pins may leave it.
proc hold_net_layers {nets layers} {
    if {[llength $nets] == 0} {
        return
    }
    set_net_routing -layers $layers [get_nets $nets]
}

# Global route held to the track grid. Without -keep_to_tracks the router
# takes closer tracks on the upper layers of an overfull die, which ended
# the partition's congestion rounds after 9 of 37 and laid clock trunks
# between the tracks.
proc global_route_on_tracks {args} {
    global_route -keep_to_tracks {*}$args
}

# Detailed route in which the given nets are routed first and give way
# last, so that a net that must reach its pins on given layers gets its
# tracks before the nets around it take them.
proc detailed_route_first {nets args} {
    detailed_route -first_nets $nets {*}$args
}
