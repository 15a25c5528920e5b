# ============================================================================
# part_scan.tcl : partition scan flop swap
# ============================================================================

source flow/common.tcl
load_stage 3_rules
source flow/rules.tcl
source flow/scan.tcl

puts "Scan flops swapped: [scan_swap]"

save_stage 4_scan
