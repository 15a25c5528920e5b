# =============================================================================
# top_groute.tcl : obmc global route of the placed top level
# =============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
foreach sdc $::env(SDC_FILE) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RULES_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)

# Global route
# ------------

global_route -congestion_report_file $::env(RESULTS)/4_groute.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set report $::env(RESULTS)/4_groute.timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_worst_slack -max -digits 3
report_tns -digits 3

write_db  $::env(RESULTS)/4_groute.odb
write_def $::env(RESULTS)/4_groute.def
