# ============================================================================
# route.tcl : global route, antennas, fill and detailed route
# ============================================================================
# ROUTE_STAGE global reads the clock tree stage and writes 8_groute,
# detail reads 8_groute and writes 9_route.

source flow/common.tcl
set stage $::env(ROUTE_STAGE)

read_libraries
if {$stage eq "global"} {
    read_db $build/7_cts.odb
} else {
    read_db $build/8_groute.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/rules.tcl

# Router commands beyond OpenROAD's, such as hold_net_layers
source $::env(ROUTE_HOOKS)

set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------
# The rule holds every clock net that drives a buffer, an inverter or a clock
# gate to Metal4 and Metal5. set_routing_layers -clock covers only nets that
# reach no register clock pin, which leaves out nets into clock gates and
# short nets inside one gcell, so each trunk net is held by name.
source flow/clock_nets.tcl

set trunk_nets [clock_trunk_nets]
puts "Clock trunk nets held to Metal4-Metal5: [llength $trunk_nets]"
hold_net_layers $trunk_nets Metal4-Metal5

if {$stage eq "global"} {
    # ------------------------------------------------------------------------
    # Edge diodes
    # ------------------------------------------------------------------------
    # A diode beside each input port, since the top's router sees no gate
    # behind it (top run 15: 493 against 200 on a ring input).
    source flow/edge_diodes.tcl
    partition_input_diodes {clk ring_clk}
    detailed_placement
    global_connect

    # ------------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------------
    # Metal2 is kept light because crowding it slows detailed routing most.
    # Metal1 to Metal4 are blocked over the SRAMs, so every wire of a capture
    # channel leaves through the channel's two ends on Metal3 and Metal5. Each
    # channel and its mouths keep the full capacity of every layer, and the
    # rest of the die gets the cuts as regions around them.
    set layer_cuts {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
    set channel_margin 10.0
    set mouth 60.0

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_left   [expr {[$die xMin] / double($dbu)}]
    set die_right  [expr {[$die xMax] / double($dbu)}]
    set die_bottom [expr {[$die yMin] / double($dbu)}]
    set die_top    [expr {[$die yMax] / double($dbu)}]

    set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] yMin] $inst] : [continue]}
    }]]
    set cut_regions {}
    set strip_bottom $die_bottom
    foreach {lower upper} [lmap entry $srams { lindex $entry 1 }] {
        set bottom [expr {[[$lower getBBox] yMax] / double($dbu) - $channel_margin}]
        set top    [expr {[[$upper getBBox] yMin] / double($dbu) + $channel_margin}]
        set left   [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin]) / double($dbu) - $mouth}]
        set right  [expr {max([[$lower getBBox] xMax], [[$upper getBBox] xMax]) / double($dbu) + $mouth}]
        puts [format "Capture channel %.2f %.2f %.2f %.2f um" $left $bottom $right $top]
        lappend cut_regions [list $die_left $strip_bottom $die_right $bottom]
        lappend cut_regions [list $die_left $bottom $left $top]
        lappend cut_regions [list $right $bottom $die_right $top]
        set strip_bottom $top
    }
    lappend cut_regions [list $die_left $strip_bottom $die_right $die_top]

    foreach {layer cut} $layer_cuts {
        set_global_routing_layer_adjustment $layer 0.0
        foreach region $cut_regions {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $cut
        }
    }

    # A route that cannot finish stops the stage unless ROUTE_ALLOW_OVERFLOW
    # is 1, which lets an exploratory run go on to detailed routing to count
    # what is left. Overflow that the router expects to clear is only warned
    # of, so its report is read before detailed routing is judged.
    set overflow_option {}
    if {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)} {
        set overflow_option -allow_congestion
    }
    # Held to the track grid: off it, the router's congestion rounds ended
    # early (9 against 37) and trunks laid between tracks reached their
    # pins by Metal3 jogs (run 37).
    global_route_on_tracks -congestion_report_file $build/8_groute.congestion.rpt -verbose {*}$overflow_option

    estimate_parasitics -global_routing
    report_stage 8_groute_before_repair

    # ------------------------------------------------------------------------
    # Repair on global routes
    # ------------------------------------------------------------------------
    # Nets into the capture channels run round the SRAMs, which the placement
    # estimates do not see, so slew, load and timing are repaired again here.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route_on_tracks -end_incremental -congestion_report_file $build/8_groute.congestion.rpt {*}$overflow_option

    # ------------------------------------------------------------------------
    # Antennas
    # ------------------------------------------------------------------------
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    check_placement
    global_connect

    estimate_parasitics -global_routing
    report_stage 8_groute
    save_stage 8_groute
} else {
    # ------------------------------------------------------------------------
    # Fill
    # ------------------------------------------------------------------------
    # Fill cells alone, since the kit's decap cells break rule M1.b; they are
    # placed ahead of detailed routing, which then keeps clear of them.
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------
    # The reserved Metal5 tracks are obstructions from the rules stage, so
    # the router keeps them empty.
    set last_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -droute_end_iter $last_iteration -output_drc $build/9_route.drc.rpt -verbose 1

    # Trunk nets that still jog below Metal4 are routed again
    source flow/trunk_routes.tcl
    reroute_trunk_jogs $trunk_nets Metal5 $build/9_route.drc.rpt
    check_antennas

    save_stage 9_route

    # ------------------------------------------------------------------------
    # Timing on extracted wires
    # ------------------------------------------------------------------------
    # The extraction reaches the timer through SPEF, once for each corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/9_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/9_route.spef
    }
    report_stage 9_route
}
