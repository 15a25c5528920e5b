# =============================================================================
# top_eco.tcl : timing repair round on the routed top
# =============================================================================

# Design at both corners
# ----------------------

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/6_route.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RULES_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

# Router commands beyond OpenROAD's
source $::env(ROUTE_HOOKS)
source $::env(ECO_HOOKS)

set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

source flow/clock_nets.tcl
set trunk_nets [clock_trunk_nets]
hold_net_layers $trunk_nets $::env(CLOCK_LAYERS)

proc write_reports {name} {
  set report $::env(RESULTS)/$name.timing.txt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Routed parasitics
# -----------------

# Sign-off's own extraction, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells and pins before the repair
# --------------------------------

proc cell_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $nets
}

set block [ord::get_db_block]
remove_fillers
set cells_before [cell_state]
set pins_before  [net_pins]

# Repair
# ------

# The setup target keeps ECO_SETUP_MARGIN in hand for the new wires, which
# the repair sees only as estimates. Hold is repaired only where the setup
# repair took it below its margin.
global_route -start_incremental
repair_design
eco_repair_setup $::env(ECO_SETUP_MARGIN)
set hold_slack [worst_slack -min]
puts [format "Hold after setup repair: %.3f ns" $hold_slack]
if {$hold_slack < $::env(ECO_HOLD_MARGIN)} {
  eco_repair_hold $::env(ECO_HOLD_MARGIN)
}

# Input ports of clk get ECO_PORT_HOLD_MARGIN more. Their budgets refer to
# the register nearest the mean clock arrival, and flat timing takes that
# mean over every partition register too, which moved the reference 0.09 ns
# earlier than the partition views give it (run 45).
set clk_inputs [get_ports {
  vec_valid vec_data[*] axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast pix_ready
}]
set clk_reference [at_mean_arrival clk]
set_input_delay {*}$clk_reference -min [expr {-$::env(ECO_PORT_HOLD_MARGIN)}] $clk_inputs
eco_repair_hold $::env(ECO_HOLD_MARGIN)
set_input_delay {*}$clk_reference -min 0.0 $clk_inputs
puts [format "Hold after the port repair: %.3f ns" [worst_slack -min]]

# Trunk cells of jogged trunk nets
# --------------------------------

# A trunk net that still jogs below Metal4 in the routed database has the
# cell whose pin the jog reaches mirrored in place, so that the pin comes to
# another Metal4 track (run 44: the one jog left had a signal wire on the
# track beside its pin in every round of the trunk reroute). The cell then
# counts as changed, and its nets are routed again.
source flow/trunk_routes.tcl
set mirrored [mirror_jogged_trunk_cells $trunk_nets]
puts "Trunk cells mirrored for jogs of the routed database: [llength $mirrored]"

# Legalization of new and resized cells
# -------------------------------------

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

# Wires of changed nets
# ---------------------

set cells_after [cell_state]
set changed {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed $name 1
  }
}
puts "ECO cells added, resized or moved: [dict size $changed]"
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
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_eco.congestion.rpt

# Fill and detailed route
# -----------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(RESULTS)/7_eco.drc.rpt -verbose 1

# Antennas
# --------

# New wires can break the antenna rule again (run 18: two nets at 205 and
# 222 against 200). Jumpers come first, then diodes, each with one more
# detailed route, as in the routing stage.
set antenna_nets [check_antennas]
puts "Antenna violations after the ECO route: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(RESULTS)/7_eco.drc.rpt -verbose 1
  set antenna_nets [check_antennas]
  puts "Antenna violations after the jumpers: $antenna_nets"
}
if {$antenna_nets > 0} {
  remove_fillers
  puts "Antenna diodes added: [llength [repair_antennas sg13g2_antennanp -diode_only]]"
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $::env(RESULTS)/7_eco.drc.rpt -verbose 1
}

# Trunk nets that the new wires made jog below Metal4 are routed again
reroute_trunk_jogs $trunk_nets $::env(MAX_ROUTING_LAYER) $::env(RESULTS)/7_eco.drc.rpt
puts "Antenna violations left: [check_antennas]"

write_db  $::env(RESULTS)/7_eco.odb
write_def $::env(RESULTS)/7_eco.def

# Timing on extracted wires
# -------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS)/7_eco.spef
}
write_reports 7_eco
