# =============================================================================
# top_place.tcl : obmc global placement, port buffers and repair
# =============================================================================

# Design
# ------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS)/2_grid.odb
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Manufacturability rules
# -----------------------

source $::env(RULES_TCL)

# The rules stage limits signals to the partitions' layers; the top routes
# its signals up to TopMetal1 and its clock trunk on Metal4 to TopMetal1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dfrbp* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Scan flops
# ----------

source $::env(SCAN_TCL)
puts "Scan flops swapped: [scan_swap]"

# Global placement and chains
# ---------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
scan_stitch
detailed_placement

# Channels open to repeaters
# --------------------------

# The channels' blockages kept the logic out of them in global placement.
# They are removed now, so that repair places its repeaters in the channel
# rows and not across the partitions from the wires that need them.
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER) ? [$inst getBBox] : [continue]}
}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach part $partitions {
    if {[$box xMin] <= [$part xMax] && [$box xMax] >= [$part xMin] &&
        [$box yMin] <= [$part yMax] && [$box yMax] >= [$part yMin]} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# Port buffers and repair
# -----------------------

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# Reports
# -------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3 -fields {slew cap fanout}

# Save
# ----

write_db  $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
