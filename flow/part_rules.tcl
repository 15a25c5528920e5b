# ============================================================================
# part_rules.tcl : partition rules stage
# ============================================================================

source flow/common.tcl
load_stage 2_pdn
source flow/rules.tcl

puts "Padded masters: [lsort [padded_masters]]"
if {[check_reserved_tracks]} {
    error "supply shapes on reserved Metal5 tracks"
}

save_stage 3_rules
