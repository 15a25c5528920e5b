# =============================================================================
# top_cts.tcl : obmc clock trees and timing repair
# =============================================================================

# Design at both corners
# ----------------------

# Setup is repaired at the slow corner and hold at the fast one, each with
# the partition's own view of that corner.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/3_place.odb
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RULES_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Clock trees
# -----------

# The partitions' clock pins are sinks with the insertion delay of their
# views, so the tree reaches them that much ahead of the top's registers.
# The tree balances the view's latest register, and each partition clocks
# its other registers and its SRAMs up to 0.5 ns earlier (design review
# R10), so the top's registers must not reach far past the partitions'
# latest. The kit's fanout limit of 8 binds the leaf clusters.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size 8 -buf_list $clock_buffers \
  -max_skew $::env(CTS_MAX_SKEW)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals at the partitions and row buffers
# ------------------------------------------

proc report_macro_clocks {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
      puts "Clock arrival $pin: [regsub -all {\s+} [string trim $text] { }]"
    }
  }
}
report_macro_clocks
foreach scene {slow fast} {
  report_clock_latency -clock clk -scenes $scene -include_internal_latency -digits 3
}

# Timing repair
# -------------

# The SRAM inputs need hold margin at the fast corner, as in the partition.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Trunk cells clear of the Metal4 straps
# --------------------------------------

source flow/clock_nets.tcl
source flow/trunk_pins.tcl
place_trunk_cells [clock_trunk_nets]
global_connect

# Reports
# -------

estimate_parasitics -placement
set report $::env(RESULTS)/4_cts.timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
report_clock_skew -digits 3 >> $report
foreach scene {slow fast} {
  set stream [open $report a]
  puts $stream "Latency of clk at the $scene corner, with the partitions' own trees"
  close $stream
  report_clock_latency -clock clk -scenes $scene -include_internal_latency -digits 3 >> $report
}
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db  $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
