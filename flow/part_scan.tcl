# ============================================================================
# part_scan.tcl : partition scan flop swap
# ============================================================================

source flow/common.tcl
load_stage 3_rules
source flow/rules.tcl
source flow/scan.tcl

puts "Scan flops swapped: [scan_swap]"

# The swapped flops are new instances, so their supply pins join the grid again
global_connect

save_stage 4_scan
