# =============================================================================
# top_route.tcl : obmc global route, antennas, fill and detailed route
# =============================================================================
# ROUTE_STAGE global reads 4_cts and writes 5_groute, detail reads 5_groute
# and writes 6_route.

set stage $::env(ROUTE_STAGE)

# Design at both corners
# ----------------------

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {$stage eq "global"} {
  read_db $::env(RESULTS)/4_cts.odb
} else {
  read_db $::env(RESULTS)/5_groute.odb
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RULES_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

# Router commands beyond OpenROAD's, such as hold_net_layers
source $::env(ROUTE_HOOKS)

set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Clock trunk layers
# ------------------

# Every clock net above the last buffer level is held to Metal4, Metal5 and
# TopMetal1 by name, as in the partition.
source flow/clock_nets.tcl
set trunk_nets [clock_trunk_nets]
puts "Clock trunk nets held to $::env(CLOCK_LAYERS): [llength $trunk_nets]"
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

if {$stage eq "global"} {
  # Edge diodes
  # -----------

  # A diode beside each top gate that a partition output drives, since the
  # partition's abstract shows the router no driver behind the pin.
  source flow/edge_diodes.tcl
  partition_output_diodes $::env(PARTITION_MASTER)
  detailed_placement
  global_connect

  # Global route
  # ------------

  # Metal2 is kept light, since crowding it slows detailed routing most.
  # The wide layers above carry the long AXI and chain wires across the die.
  foreach {layer cut} $::env(LAYER_CUTS) {
    set_global_routing_layer_adjustment $layer $cut
  }
  global_route_on_tracks -congestion_report_file $::env(RESULTS)/5_groute.congestion.rpt -verbose

  estimate_parasitics -global_routing
  write_reports 5_groute_before_repair

  # Repair on global routes
  # -----------------------

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  global_route_on_tracks -end_incremental -congestion_report_file $::env(RESULTS)/5_groute.congestion.rpt

  # Antennas
  # --------

  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  check_placement
  global_connect

  estimate_parasitics -global_routing
  write_reports 5_groute
  write_db  $::env(RESULTS)/5_groute.odb
  write_def $::env(RESULTS)/5_groute.def
} else {
  # Fill
  # ----

  # Fill cells alone, since the kit's decap cells break rule M1.b
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement

  # Detailed route
  # --------------

  # The reserved Metal5 tracks are obstructions from the rules, so the
  # router keeps them empty. A call that ends with faults is followed by
  # another, which first removes the wires of the nets in the faults and
  # routes them again from another seed, up to ROUTE_CALLS calls.
  proc fault_nets {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
      lappend nets $name
    }
    return [list [regexp -all -line {^violation type} $text] [lsort -unique $nets]]
  }
  set drc_report $::env(RESULTS)/6_route.drc.rpt
  set block [ord::get_db_block]
  for {set call 0} {$call < $::env(ROUTE_CALLS)} {incr call} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(ROUTE_END_ITER) -or_seed $call -output_drc $drc_report -verbose 1
    lassign [fault_nets $drc_report] faults nets
    puts "Detailed route call [expr {$call + 1}]: $faults violations"
    if {$faults == 0 || $call + 1 == $::env(ROUTE_CALLS)} break
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # Antennas
  # --------

  # The router cures antenna faults only in a call that ends clean, so the
  # long wires into the partitions and row buffers keep theirs. Metal
  # jumpers cure them with no new cell, and one more call routes the
  # jumpers (run 11: 304 nets to 7).
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $drc_report -verbose 1
  puts "Detailed route after the jumpers: [lindex [fault_nets $drc_report] 0] violations"

  # Nets that jumpers leave over the ratio get diodes beside their gates.
  # The fill is taken out for them and put back, and one more call routes
  # them (a trial on run 17's routed top: 4 nets to none).
  set antenna_nets [check_antennas]
  puts "Antenna violations after the jumpers: $antenna_nets"
  if {$antenna_nets > 0} {
    remove_fillers
    set diodes [repair_antennas sg13g2_antennanp -diode_only]
    puts "Antenna diodes added: [llength $diodes]"
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(ROUTE_END_ITER) -output_drc $drc_report -verbose 1
    puts "Detailed route after the diodes: [lindex [fault_nets $drc_report] 0] violations"
  }

  # Trunk nets that still jog below Metal4 are routed again
  source flow/trunk_routes.tcl
  reroute_trunk_jogs $trunk_nets $::env(MAX_ROUTING_LAYER) $drc_report
  puts "Antenna violations left: [check_antennas]"

  write_db  $::env(RESULTS)/6_route.odb
  write_def $::env(RESULTS)/6_route.def

  # Timing on extracted wires
  # -------------------------

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/6_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/6_route.spef
  }
  write_reports 6_route
}
