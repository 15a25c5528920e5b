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
