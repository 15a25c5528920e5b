# ============================================================================
# eco.tcl : timing repair round on the routed partition
# ============================================================================

source flow/common.tcl

read_libraries
read_db $build/9_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/rules.tcl

# Router commands beyond OpenROAD's
source $::env(ROUTE_HOOKS)
source $::env(ECO_HOOKS)

set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# The repair reads sign-off's own extraction of the routed stage, one file a
# corner. Against the router's extraction it repaired to +0.053 ns, where
# sign-off then read -0.114 ns.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Cells and pins before the repair
# ----------------------------------------------------------------------------
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

remove_fillers
set cells_before [cell_state]
set pins_before  [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The setup target keeps some slack in hand for the new wires, which the
# repair sees only as estimates. Hold is repaired only where the setup
# repair has taken it below its margin.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.05}]

global_route -start_incremental

# Slew and load first: on the sign-off extraction one capture register drove
# 307 fF into its long net, over the library's 300 fF (run 14)
repair_design
eco_repair_setup $setup_margin
report_worst_slack -max -digits 3
report_tns -digits 3
set hold_slack [worst_slack -min]
puts [format "Hold after setup repair: %.3f ns" $hold_slack]
if {$hold_slack < $hold_margin} {
    eco_repair_hold $hold_margin
    report_worst_slack -min -digits 3
}

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Every cell that kept its master and site is locked, so that the placer
# moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
set cells_after [cell_state]
set changed {}
set added 0
set resized 0
set moved 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } else {
        set old [dict get $cells_before $name]
        if {$old eq $state} continue
        if {[lindex $old 0] ne [lindex $state 0]} {
            incr resized
        } else {
            incr moved
        }
    }
    dict set changed $name 1
}
set removed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
puts "ECO cells: $added added, $resized resized, $moved moved, $removed removed"

# Wires of every net whose pins changed, or whose cells moved or changed
# size, are taken off so that the router builds them anew.
set rewired 0
dict for {name pins} [net_pins] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {$touched} break
        set touched [dict exists $changed [lindex [split $pin /] 0]]
    }
    if {!$touched} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO nets with wires removed: $rewired"

global_route -end_incremental -congestion_report_file $build/10_eco.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/10_eco.drc.rpt -verbose 1

# Trunk nets that the new wires made jog below Metal4 are routed again
source flow/clock_nets.tcl
source flow/trunk_routes.tcl
reroute_trunk_jogs [clock_trunk_nets] Metal5 $build/10_eco.drc.rpt
check_antennas

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill cells hold only Metal1 rails over the row rails, so they can go in
# after the route here, unlike the routed stage, which fills before it.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage 10_eco

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_eco.spef
}
report_stage 10_eco
